============================
Frauenfeld-RTU specification
============================

Design
======

The ray traversal unit takes rays from its shader core, walks each of them
through a bounding volume hierarchy (BVH) and hands back one retirement per
ray. Rays that will visit the same node next are gathered in a bin. When a bin
is full, or is evicted before that, its rays leave as a bundle, one ray per
cycle, and the intersection unit tests all rays of the bundle against the same
node. The unit is built in ASAP7 for an 850 MHz core clock.

The top level ``rtu`` contains four copies of the hardened partition
``rtu_slice`` (instances ``u_slice0`` to ``u_slice3``), a node cache shared by
the slices, the ray dealer, the retirement merge, the register ring node and
the BIST controller. Each slice holds 256 rays and sends one ray-node test per
cycle to its lane of the intersection unit. With full bins the unit thus issues
four tests per cycle.

A ray takes the following path. The dealer gives it to a slice that offers a
free slot, and the slice writes its record into the ray store, puts the root on
its stack and bins it under the root. When the bin is issued, the slice asks
the top for the bin's node, the top sends the node record to the intersection
unit, and the slice streams the bundle behind it. Each result returns to the
ray's slice, which pushes the hit children or pops the stack, and then rebins
the ray under its new stack top or retires it. The four slices' retirements are
merged into one port.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Port registers
     - Each wide port is registered in the south band next to its pins.
       Inputs are captured before use and outputs leave from a register.
       ``ret_ready`` feeds a two-entry skid buffer.
   * - Ray dealer
     - Registers ``ray_ready`` and ``ray_id``, which name the slice and slot
       that the next accepted ray takes. Slices take their turn in order after
       the slice last taken, and the turn moves on only when a ray is
       accepted. After taking a slice's offer, the dealer skips that slice for
       three cycles, because the slice withdraws the taken offer only two
       cycles after the arrival.
   * - Node cache
     - 512 nodes, two ways of 256 sets. The data of each way is in one 256x256
       SRAM, both tags of a set are in one row of the 256x64 SRAM, and the
       valid and LRU bits are registers, which lets a flush take one cycle. The
       cache tracks eight requesters, one per node buffer of each slice, and
       grants one lookup per cycle among them round-robin, in cycles in which
       no fill holds the SRAMs. A requester that a fill sends back to lookup
       enters the arbitration one cycle after the fill. Each slice has one miss
       register and one read at a time, with the slice number as ARID, so a
       slice's second miss waits for its own miss register. Misses go out as
       single-beat AXI4 reads, lowest slice first, and no new read starts in a
       core reset. ``nf_rready`` is 0 in the cycle after each accepted beat.
   * - Node broadcast
     - Sends the 256-bit record of a requested node to the intersection unit,
       into the buffer and lane that the request names, and returns the 32-bit
       header to the slice with bit 29 naming the buffer. A hit is answered
       three cycles after ``nreq_valid`` at the earliest.
   * - Retirement merge
     - Round-robin over the slices' retirement queues into the ``ret_`` port.
       A slice shows its next head two cycles after a pop, so the merge pops
       one slice at most every third cycle. An accepted retirement releases
       its slot.
   * - Drain counters
     - One count of outstanding fills per ARID and one count of results in
       flight per lane. The R channel (data, ID, response and last) is
       registered at the port before the fill counts, and a read ends on its R
       beat with RLAST = 1. Only a reset of both domains clears the counts.
   * - Ring node and registers
     - The ring node runs on ``ring_clk``. Accesses to core registers cross
       to ``clk`` by a request and acknowledge handshake through two-flop
       synchronizers, with address and data held while the request is open.
       The core side refuses a request raised before its reset ended, and the
       ring node then ends the access with ``err`` = 1.
   * - BIST controller
     - Starts the four slice engines and the top's engine for the three node
       cache macros, and collects the done and fail bits of all 39 macros. It
       is controlled through the ring.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Ray store
     - Two 256x128 SRAMs hold the 256-bit record of each ray, addressed by its
       8-bit slot. A record is written once on arrival and read once for each
       beat.
   * - Ray state
     - Eight register bits per slot: in use, stack depth (0 to 4), stack top
       position, parked and overflow.
   * - Stack
     - Four 256x32 SRAMs. Entry position p of a ray is kept in SRAM p mod 4,
       so up to four pushes of one result go to four different SRAMs in one
       cycle.
   * - Bin directory
     - One 64x64 two-port SRAM, 64 sets of two ways. A way holds a 24-bit node
       index and a 7-bit bin number, and bit 31 is unused. The set is a hash
       of the node index, and the 128 valid bits are registers. An entry is
       live only while its bin is open and the entry is the one that the bin
       was last given, which the slice checks against the set and way that it
       keeps for each bin in registers. An entry that is not live is stale and
       is overwritten first.
       When both ways hold open bins of other nodes, the new node replaces one
       of them. The replaced node's bin then takes no more rays and leaves by
       age or pressure, so one node can have two open bins.
   * - Bins
     - Two 128x64 two-port SRAMs with bit masks. Row b holds the 16 slots of
       bin b, slots 0 to 7 in one SRAM and 8 to 15 in the other. With
       ``BINS`` = 64, rows 0 to 63 are used. Count, open flag, age, node
       index and directory set and way of each bin are registers.
   * - Allocator
     - Free-bin map, ready set, age sweeper and pressure eviction. The ready
       set has one bit per bin, so a close and an eviction can both mark
       their bins in one cycle. Issue picks among the ready bins round-robin.
   * - Issue
     - Two bundle contexts, one per node buffer, each with its own node
       request. A context takes a bin from the ready set, reads the bin's row
       and sends the node request in the same cycle, so a slice can have two
       requests open, answered in any order. The slice streams a bundle to
       its end, one beat per cycle, and then whichever context has its
       header, so a context that waits for a miss holds up no other and the
       bundles need not alternate buffers. A bundle's first beat is prefetched
       before its header arrives and can leave the slice three cycles after
       ``nhdr_valid``. While one context waits on a likely miss, ready bins of
       the same node are skipped and taken in a later round.
   * - Tag table
     - 32 bundle tags, each holding the child base of its node until every
       beat of the bundle has returned a result.
   * - Rebin pipeline
     - One operation per cycle, taken from results first, then unparking,
       then arrivals.
   * - Retirement queue
     - 32 entries and the head register, 33 credits in all, reserved by the
       beats whose result can retire the ray.
   * - BIST engine
     - March C- test of the nine slice macros, both ports of the two-port
       ones.

Traversal rules
===============

A BVH node is 32 bytes and is named by a 24-bit node index. The low 32 bits of
its record are the header: bits 23:0 hold the child base index, bits 27:24 the
child valid mask and bit 28 the leaf flag, and bits 31:29 are zero. The four
children of an inner node have consecutive indices from the child base. The
rest of the record is read only by the intersection unit.

A ray's stack starts with the root, and its top is always the node that the ray
waits for. A result for node N first pops N. Then:

* For an inner node with k hit children, all k are pushed, farthest first, and
  the nearest hit child becomes the new top.
* A leaf hit retires the ray with that hit, because the first hit in near to
  far order ends the ray.
* A leaf miss, or an inner node with no hit child, pushes nothing, and if the
  stack is now empty the ray retires as a miss.

The stack has four entries. A push onto a full stack overwrites the oldest
entry and sets the ray's overflow flag, which the retirement reports. A ray's
traversal therefore depends only on the ray's results, whatever the order in
which bundles are scheduled, and the reference model can compute each
retirement from the ray record and the BVH alone.

A ray that finds neither an open bin for its node nor a free bin is parked: its
parked flag is set and its entry stays on the stack. Unparking reads the stack
top and rebins the ray. It takes at most one ray every second cycle, and only
while free bins exist. Parking needs no storage beyond the stack, and results
are not stalled by it.

Result pipeline
===============

Cycle 0 is the cycle in which a result is valid at the unit's ``res_`` port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The top's port register captures the result.
   * - 1
     - The slice's input register captures it.
   * - 2
     - The tag table gives the child base. Pushes are written to the stack
       SRAMs, or a pop reads the stack.
   * - 3
     - The next node is known. Its hash selects a directory set, which is
       read.
   * - 4
     - Both ways are compared with the ray's node and with the two directory
       writes before. The way that the write made in the ray's cycle 3 filled
       counts with the written entry (its node and bin), not with the row that
       was read.
       Only a live entry counts as a hit, and a candidate bin or a miss is
       passed on.
   * - 5
     - The candidate is confirmed (open and holding the same node), or a bin is
       taken from the free map for a miss or a closed candidate. The append
       then reads the bin's count, writes the slot under its bit mask,
       increments the count, detects a full bin and marks it in the ready
       set, all in this cycle, and a new bin is written to the directory.

The ray is in its bin at the end of cycle 5, six cycles after the port and one
inside the seven allowed. Only cycle 5 takes bins from the free map, which
keeps two rays from taking one bin. A ray in cycle 4 whose node equals that of
the ray in cycle 5 takes the bin that the ray in cycle 5 ends with. An append
reads the count that the cycle before wrote, and a bin that closed in the cycle
before is seen as closed. An eviction skips the bin that cycle 5 holds, and a
ray in cycle 4 whose candidate is evicted takes a new bin in cycle 5. Every bin
is therefore closed and queued exactly once.

Flow control and deadlock freedom
=================================

Bundles and results have no backpressure. The intersection unit takes one beat
per lane per cycle, reads the node buffer that a beat names in the cycle the
beat arrives, and returns each result 8 to 24 cycles later, in any order.

A beat whose result can retire its ray reserves a retirement credit before it
is issued. A slice has 33 credits, one for each of the 32 queue entries and one
for the head register. These are the beats of a leaf node and the beats of a
ray whose stack holds only the node under test. A retiring result therefore
always finds a free entry, and beats of inner nodes with more stack entries
need none. From issue to the end of the result pipeline a beat takes at most
about 31 cycles (one top register, 24 cycles of intersection latency and the
six pipeline cycles). With 32 tags and 33 credits per slice, neither limits
four tests per cycle.

A bundle frees its bin when its row is read. Open bins leave by age and by
pressure:

* The sweeper visits one open bin per cycle. A round ends when the sweep
  pointer wraps past the open bins, and a bin's age counts the rounds since it
  opened, modulo 256.
* A bin is evicted when its age is at least ``AGE``. ``AGE`` resets to 64
  rounds. At 16, a coherent slice evicted its root bin half full.
* While the free bins are fewer than ``WATERMARK``, the sweeper also evicts
  the bins whose age is at least the highest age of the previous round, so the
  oldest go first.

A ray that finds no bin is parked and later takes a free bin. The unit cannot
deadlock because of the following:

* Results do not stall, since parking needs no storage and retiring results
  have reserved entries.
* Issue needs only a tag, which returns within the intersection latency, a
  reserved entry, which returns when the merge pops it, and a node answer,
  which each cache fill gives at least to the requester that issued the read.
  A slice's second miss waits only for that fill.
* While any bin holds a ray, bins keep being queued and freed, and parked
  rays take the freed bins.
* With no new rays, all partial bins age out and the unit drains.

Note that the last point needs ``AGE`` above 0. ``AGE`` = 0 turns age
eviction off, so partial bins then drain only under pressure, and a unit that
receives no more rays can keep rays indefinitely. With ``WATERMARK`` = 0 as
well, a bin whose directory entry was replaced by another node keeps its rays
indefinitely, even while rays of its node keep arriving. The last point also
needs the shader core to accept retirements, because a full retirement queue
holds back all beats that can retire their ray.

Synthetic BVH and intersection function
=======================================

The reference model, the testbench's scoreboard and its model of the
intersection unit share one synthetic BVH and intersection function. All
arithmetic is on 32-bit unsigned integers and wraps.

``mix(x)`` applies, in order: ``x ^= x >> 16``, ``x *= 0x7feb352d``,
``x ^= x >> 15``, ``x *= 0x846ca68b``, ``x ^= x >> 16``.

The tree is a full four-way tree of depth 6 with nodes 0 to 5460 and root 0.
Node n has the children 4n+1 to 4n+4. Nodes 1365 to 5460 (``LEAF_START`` =
1365) are the 4,096 leaves, with mask 0 and child base 0. For an inner node,
``m = mix(n ^ 0x9e3779b9)``, and its valid mask is ``V = m[3:0] | (1 <<
m[5:4])``, which gives each inner node at least one child.

.. list-table:: Node record of node n (256 bits)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 31:0
     - header: ``{3'b0, leaf, V, child base}``
   * - 55:32
     - n
   * - 63:56
     - 0
   * - 32i+31:32i, i = 2 to 7
     - ``mix(n * 8 + i)``

The L1 model returns the record of node n for the address ``NODE_BASE +
32n``.

A ray's key is ``k = mix(w0 ^ mix(w3))``, where w0 is ``ray_data[31:0]`` and
w3 is ``ray_data[127:96]``.

For an inner node n, ``h = mix(k ^ mix(n))``. The hit mask is ``V & h[3:0]``.
With ``r = h[5:4]``, the children from nearest to farthest are r, r+1, r+2,
r+3 (mod 4) if h[6] is 0, and r, r-1, r-2, r-3 (mod 4) otherwise.
``res_order`` carries them as ``{c3, c2, c1, c0}`` with c0 the nearest.
``res_hit``, ``res_t`` and ``res_prim`` are 0.

For a leaf n, ``h = mix(k ^ mix(n) ^ 0x5bd1e995)``. ``res_mask`` and
``res_order`` are 0, and ``res_hit`` is 1 when ``h[2:0]`` is 0. On a hit,
``res_t = h & 0x3fffffff`` and ``res_prim = n * 16 + h[15:12]``, and on a miss
both are 0.

You can check a model against these values:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Value
   * - ``mix(1)``, ``mix(0x12345678)``
     - 0x688990c0, 0xf5e71c96
   * - headers of nodes 0, 5, 1364, 1365
     - 0x02000001, 0x0e000015, 0x0b001551, 0x10000000
   * - ray w0 = 0x0000000b, w3 = 0, root 0
     - k = 0x0428f9fb, hit after 18 tests, t = 0x37807a38, primitive
       0x0000b107, status 1
   * - ray w0 = 0x3f800000, w3 = 0x40000000, root 0
     - k = 0x7460f681, miss after 21 tests with overflow, status 2

Over random rays from root 0, about 18% of rays hit, 23% overflow their stack
and a ray takes about 7 tests. Since the root has one valid child, about half
of all rays miss at the root.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 18 14

   * - Use
     - Count
     - ASAP7 macro
     - Size (um)
     - Area (um2)
   * - ray records
     - 2 per slice
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
   * - stack
     - 4 per slice
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
   * - bin directory
     - 1 per slice
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
   * - bin contents
     - 2 per slice
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
   * - node data
     - 2 in the top
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2,793.0
   * - node tags
     - 1 in the top
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2

The slices contain 36 macros (5,009 um2 in each slice) and the top 3
(6,288 um2). Each macro sits behind a wrapper with a BIST multiplexer
(``rtu_sram_256x128``, ``rtu_sram_256x32``,
``rtu_rf_64x64``, ``rtu_rf_128x64``, ``rtu_sram_256x256``,
``rtu_sram_256x64``).

The single-port macros deliver read data after the clock edge that samples the
access and have no write mask. The two-port macros write the bits whose mask
bit is set, and a read and a write of one row in one cycle return the old data.
The slice therefore compares each directory read with the two writes before it,
and does not read a bin row in the cycle in which it writes it. All macros
are clocked from their level's core tree, after the clock multiplexer.

The kit's two-port models have wrong ports, and the project's own simulation
models replace the kit's for all six macro kinds. In these models, read data is
undefined on cycles that do not read, so the design uses read data only in the
cycle after the read. The macros have one typical Liberty view and no
layout. Timing through them carries the 10% derate of a typical-only view, and
all figures that depend on them, their power and area included, are estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns
     - core clock of the top and the slices, 850 MHz
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 5 ns
     - shift clocks, rising at 0, 1.25, 2.5 and 3.75 ns

Slice k is clocked by ``scan_clk``\ k in shift, and the top's core and ring
registers by ``scan_clk0``. The quarter-period offsets spread the shift current
of the four slices over four instants.

Only the ring node and ``RING_STATUS`` run on ``ring_clk``. The ring and core
domains meet in three places: the request, acknowledge and refusal of a
register access, each through a two-flop synchronizer (address and data are
held stable while the request is open), the core-in-reset flag, which enters
the ring domain through a reset synchronizer of its own, and the resets (see
Resets).

Clock trees
-----------

Each level builds its trees of buffers alone. The SRAM clock pins are kept off
a tree while it is built, and each then hangs on a buffer of its own beside the
nearest register leaf buffer, on that leaf's input net, so the SRAM is clocked
with the registers of that leaf. One SRAM clock pin loads like about 40
registers, more than a leaf net can take without slowing its edges.

At the slow corner the insertion delay is about 240 ps in a slice and about
495 ps at the top's registers. The top's tree allows for the slices' insertion,
which it takes from their timing views. In the first routed runs the shift skew
within each phase at the slow corner was 73 ps in phase 0 (the top's registers
with slice 0) and 51 ps in phases 1 to 3, within the 100 ps of Shift phases and
hold.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asserted asynchronously. The top has four reset synchronizers
(``rtu_reset_sync``):

.. list-table::
   :header-rows: 1
   :widths: 20 26 16 38

   * - Synchronizer
     - Input
     - Clock
     - Drives
   * - core
     - ``rst_n``
     - core tree
     - the top's core logic and the slices' ``rst_n``
   * - ring
     - ``ring_rst_n``
     - ring tree
     - the ring node
   * - power-on
     - ``rst_n | ring_rst_n``, asserted only while both are
     - core tree
     - the drain counters, the AR handshake and the result valid registers
   * - core-in-reset flag
     - ``rst_n``
     - ring tree
     - sets ``RING_STATUS.CORE_RESET``

Each synchronizer has two flops with asynchronous clear, released on the
clock, and then two plain flops. All synchronous resets, and the forcing low of
the ready outputs, come from the last plain flop. Assertion as well as release
thus reaches the logic on a clock edge. The synchronized reset rises on the
second clock edge after assertion and falls on the fourth edge after release.
You should hold a reset low for at least eight cycles of its clock, with the
clock running. The flag has its own synchronizer fed by the raw ``rst_n``,
because a two-flop synchronizer of the core-domain reset would miss a core
reset shorter than a ring period.

The registers use synchronous reset, because the kit's scan flip-flops have
none. The asynchronous flops of the synchronizers are
``DFFASRHQNx1_ASAP7_75t_R``, the only asynchronous flops of the unit. The
slices get ``rst_n`` from the top's core synchronizer and register it once
more inside, so a slice's reset takes effect and ends one cycle after its
``rst_n`` pin changes. SRAM contents are not reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core alone
     - Clears the slices, the dealer, the merge and skid buffer, the node
       cache and directory valid bits, and the core registers. Rays in the
       unit are lost. The ring keeps forwarding, and ``RING_STATUS.CORE_RESET``
       is set. The drain counters and a pending AR handshake are kept. Once
       the reset ends, fills and results are taken and dropped until their
       counts reach zero, and no read or beat is sent before that
       (``STATUS`` bit 1 is set meanwhile).
   * - ring alone
     - Clears the ring node and returns the access handshake to idle.
       Traversal goes on, and the core registers keep their values. An access
       that was open gets no response.
   * - both
     - Clears everything, the drain counters and the AR handshake included.
       This is the power-up reset, and the neighbors must be reset with it.

*Frauenfeld-RTU interface*, section Resets at the ports, gives the rules that
the neighbors must follow during each reset.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with ``BIST_CTRL.MODE`` set, so the wrappers select the
       BIST engines, whose paths are timed on ``clk``
   * - ``shift``
     - 1
     - 1
     - every register on its shift clock
   * - ``capture``
     - 1
     - 0
     - every register on ``clk``, the ring registers included

In ``capture`` the paths between ring and core registers are ordinary paths on
``clk``. ``test_mode`` = 0 with ``scan_en`` = 1 is not a mode.

Clock multiplexers and gates
----------------------------

Each slice has one clock multiplexer (wrapper ``rtu_clock_mux``), which
selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1 and ``clk``
otherwise. The top has two. The core multiplexer selects ``scan_clk0`` when
``test_mode`` and ``scan_en`` are both 1 and ``clk`` otherwise. The ring
multiplexer's select is ``test_mode`` and its test input is the core tree's
output, so in shift the ring tree gets ``scan_clk0``, in capture ``clk``, and
otherwise ``ring_clk``. A capture thus uses the core clock everywhere. The kit
has no multiplexer cell, so the wrapper is an ``AO22x2_ASAP7_75t_R`` with an
inverter on the select. Register banks of eight or more bits with a shared
enable are gated through the wrapper ``rtu_clock_gate`` of the kit's
``ICGx1_ASAP7_75t_R``, whose test enable is ``scan_en``. All gates are
therefore open in shift.

Memory BIST
-----------

Each level has one BIST engine (``rtu_bist_engine``) that drives a shared bus
to all wrappers of its level. A wrapper with ``bist_sel`` set takes the
engine's accesses, checks its own read data and keeps a sticky fail bit, and
the two-port wrappers write and read the same row through their two ports, so
both ports are tested. The engine's clear pulse at the start of a run, and its
clear during reset, clears the fail bits. A March C- run takes 2,561 cycles of
``clk``, and all five engines run together. You start BIST through the ring
(*Frauenfeld-RTU interface*, section Registers). BIST runs only while the unit
holds no ray, destroys the contents of all macros, and clears the node cache
and directory valid bits when it ends.

Scan chains
-----------

Scan flip-flops replace the plain ones after the floorplan. The RTL declares
the scan ports, leaves ``scan_in`` unread and ties ``scan_out`` to 0. The
chains are stitched by location after global placement. Each chain covers one
sector of the die as seen from its ports, running out through one half of the
sector and back through the other, so its first and last flops sit next to its
ports. A link longer than 10 um gets a buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 36

   * - Chains
     - Count
     - Flops each
     - Shift clock
     - Top ports
   * - slice k
     - 32 each
     - 289 to 290
     - ``scan_clk``\ k
     - ``scan_in``/``scan_out`` [32k+31:32k]
   * - top core
     - 12
     - 318 to 319
     - ``scan_clk0``
     - [139:128]
   * - top ring
     - 1
     - 99
     - ``scan_clk0``
     - [140]

A chain starts and ends at ports of its partition, stays in one clock tree and
holds at most 450 flops, against the specification's 500. The longest chain
has 319 flops, so one pattern shifts in about 320 cycles, 1.6 us at 200 MHz.
The eight asynchronous flops of the reset synchronizers stay off the chains.
The kit's scan flop ``SDFHx1_ASAP7_75t_R`` has only an inverting output, so a
chain inverts its data at some flops. The flow writes the order and polarity
of each chain to ``build/<level>/scan_chains.tsv``, and the scan shift
simulation reads them from there.

No chain joins two clock trees or two phases, so the unit contains no lockup
latch. Should a chain ever join two trees, it must do so through a lockup
latch. A flop of phase k+1 samples 1.25 ns after its predecessor of phase k
has changed, so a latch that is transparent while the phase-k clock is low
must hold the old bit across that edge. Such a latch covers one phase step
only, so the chip joins chains only within a phase or to the next phase
(*Integration notes*, section Scan).

Shift phases and hold
---------------------

Within a phase, shift data passes from a flop's output to the next flop's scan
input, often over a short wire. The specification allows 100 ps of shift-clock
skew within a phase, measured flat through the hierarchy, and hold is checked
with 10 ps of uncertainty at the fast corner. A scan connection whose two flops
sit on distant branches of the tree therefore needs hold buffers, and the
stitching order follows location to keep such connections few. Phase 0
contains slice 0's tree and the top's core and ring trees, and the two top
trees are balanced against slice 0's insertion delay.

The scan port budgets, like the functional ones, are taken against the mean
clock arrival at the registers of the phase, so ``scan_in`` may change at that
arrival (0 ns minimum input delay). The head of a chain then needs hold delay
only for its first flop's offset from the mean and the 10 ps.

Floorplan
=========

::

      north
   +-------------+----------------+-------------+
   |  slice 1    |  node data x2  |  slice 3    |
   |             |  node tags     |  (MY)       |
   +---- 12 -----+----------------+---- 12 -----+
   |  slice 0    |  node cache    |  slice 2    |
   |             |  control, ring |  (MY)       |
   |             |  registers,    |             |
   |             |  BIST          |             |
   +-------------+----------------+-------------+
   |  south band: port registers, dealer, merge |
   +--------------------------------------------+
    south pins: lane 0, lane 1, ray, ret, bcast, nf, lane 2, lane 3
    west: clocks, resets, ring, test

Slice outline
-------------

The slice outline follows from 54% utilization, counted as standard cells and
macros over the core area, with each flop counted at the area of its scan
flop. The first synthesis at ``BINS`` = 64 gives about 4,186 um2 of standard
cells before scan and layout (9,195 um2 with the 5,009 um2 of macros). As scan
flops the 9,210 flops add about 0.07 um2 each, about 670 um2 in all, which
brings the cells to about 4,860 um2. The core then needs (4,860 + 5,009) /
0.54 = 18,280 um2, which gives about 146 x 125 um at an aspect ratio of
1.18. Hold buffers, the tree and repair come on top
during layout and raise the utilization. At RTL freeze the outline is
recomputed in the same way from the synthesized cell area and frozen.

RTL freeze
----------

The RTL is frozen. The runs of the first full pass through sign-off at both
levels, the flat timing, the IR run, the scan shift simulation and the
targets check called for no further change to it. At freeze the slice
synthesizes to 28,274 cells with 9,351 flops, 5,409 um2 of standard cells
counted as scan flops and 5,009 um2 of macros, so 54% gives a core of about
19,300 um2. The frozen slice outline is 149.04 x 129.60 um (19,316 um2, 53.9%
at sizing), and the top outline it leads to is 415.584 x 319.680 um (1.30:1),
with 8.64 um channels between stacked slices and a center column of
117.5 um. The top synthesizes to 13,339 cells with 3,968 flops, and the unit
to 126,435 cells at synthesis (4 x 28,274 + 13,339). After routing the slice
holds 35,804 cells and the top 33,040, most of the difference in hold
buffers, clock trees and the repeaters on the long lane nets.

The outline stays frozen when the RTL is mended. The current slice
synthesizes to 5,669 um2 of standard cells counted as scan flops, with 9,863
flops, and fills 55.3% of the frozen outline with its macros.

From now on a change to the function is made as an ECO on the frozen
design's database, with its RTL and test changes as patches that the build
applies to a copy.

The slice's lane and result pins are on its south edge. All other pins are on
the edge that faces the center column, in the half nearest the middle of the
die, so that slices 1 and 3 reach the logic below the node SRAMs. That edge
carries about 540 pins (arrivals 265, retirements 75, scan 64, node request and
header 59, configuration, slot offer and release, BIST and clocks), about one
pin per 0.12 um of the 63 um window, on the horizontal layers M4 and M6.

All macros have their pins on the left edge on M4, and a macro can therefore
face inward only from the west or east. The macros therefore stand in pairs
that face each other across a shared pin channel, one unmirrored and one
mirrored:

* The two ray record SRAMs stand together in the south-west corner, close to
  the lane pins but above a band of about 17 um along the south edge.
* The four stack SRAMs form a block of two facing pairs at the north edge,
  east of the ray pair.
* The two bin SRAMs form a facing pair at the north edge, east of the stacks,
  with the directory below the western one.

The western macro of each pair is mirrored, because the pins are on each
macro's west edge. The south band and the port edge stay free of macros, with
at least 20 um between the last macro and the port edge, and the pin channels
are kept at a low cell density so that their width is left for the pin wires.
Slices 2 and 3 are mirrored about the y axis so that their port edge faces the
center too.

At both levels each macro stands on the M5 track grid, moved east until the
nearest M5 track passes just outside its pin edge, so that the router's vias
do not land on a pin edge beside the SRAM supply bars. Every port of both
levels gets a ``BUFx4`` buffer, placed once the scan chains are stitched.

Top outline
-----------

The top is built around the slices. Two slices and one channel of at most
12 um stack to about 2 x 125 + 12 = 262 um above the south band of about 30 um
for the port registers, dealer and merge. The center column takes the two node
data SRAMs, which face each other across a pin channel at its north end (2 x
33.25 um plus the channel), with the tag SRAM beside them, about 100 um in all.
The 84 um tall node data SRAMs stand above the port window of slices 1 and 3,
the southern half of their port edge, which brings the height to about 30 +
125 + 12 + 63 + 84 um and a halo, about 315 um. The aspect ratio of 1.3:1 that
the top must have then gives a width of about 410 um, which leaves the column
about 118 um (410 - 2 x 146). The top's cells (13,160 cells and 3,831 flops at
the first synthesis, with the slices as black boxes) fill only a small part of
the remaining area, which leaves routing room where the south-edge buses
converge.

Channels between slices 0 and 1 and between slices 2 and 3 are plain and 12 um
wide at most. Slices abut the center column.

South pins and the pin order file
---------------------------------

All wide ports are on the south edge, 2,353 pins in all, in the intersection
unit's order from west to east: lane 0, lane 1, ray in, retirement, node
broadcast, node fill, lane 2, lane 3. Lane l carries the ``bnd_`` and ``res_``
bits of lane l (362 pins). Within a group the ports follow the order of the
port table in *Frauenfeld-RTU interface*, each with its least significant bit
to the west. The project writes this order once in the pin order file, and pin
placement reads it. Over about 410 um the edge has one pin per 0.17 um, less
than four M5 tracks, so the pins are spread over the vertical layers M5 and
M7. Clocks, resets, ring, strap and test pins are on the west edge.

Layers
------

Slices route signals on M1 to M6 and carry their power grid up to M6, with
their supply pins there. The top routes signals on M1 to M7. The lanes of
slices 1 and 3 cross slices 0 and 2 on M7, and reach the south band. M8 and M9
carry power only.

Power
=====

Static IR drop must stay within 3% per rail at 1.25 times peak power. The slice
and top drops add, because the current of a slice cell flows through the top
grid first and then through the slice grid. The limit is shared as 0.5% in the
slice and 2.5% in the top. The top takes the larger share because it carries
the current of the whole unit from the bumps down to the slices' M6 pins, while
a slice grid only spreads the current of one slice over about 146 x 125 um.
Static drop scales with current, so at the measured power the limits become
0.5 / 1.25 = 0.4% in the slice and 2.5 / 1.25 = 2.0% in the top. Sign-off
checks these at the typical corner.

The supply enters through one bump array of 50 um pitch over the whole unit,
shared by VDD and VSS in alternation (a checkerboard). Over about 410 x 315 um
that is about 8 x 6 = 48 bumps, 24 on each rail, and every point inside the
array lies within 50 um of a bump of each rail.

Under the array the top carries a mesh of M8 (horizontal) and M9 (vertical)
straps in VDD and VSS pairs at 6.25 um, eight pairs to a bump pitch. Each strap
is 2 um wide, the widest that the kit's M8 and M9 rules allow, with 1.125 um
between the nets. The pairs are offset by a quarter of their pitch from the bump
columns, so that each 16 um bump pad covers two whole M9 straps of its own net.
M7 straps (0.544 um at 5.4 um) join the mesh to the slices' M6 pins and to the
top's own M5 and M6 grid. At M9's 0.4 ohm per square the mesh spreading is the
largest part of the top's drop, so the mesh takes all of M8 and M9 that the
rules leave. The top's IR analysis feeds each rail where its bump pads meet
their straps: five points 3.5 um apart along each of the two straps under a pad.

IR drop is analyzed in two cases.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Power
   * - ``func``
     - The coherent workload, over the window in which the bins are full,
       with each SRAM at the specification's power added per macro (per
       slice 2 x 2.0 + 4 x 0.6 + 0.7 + 2 x 1.0 = 9.1 mW, in the top
       2 x 3.2 + 1.1 = 7.5 mW, 43.9 mW for the unit). The full-bins window
       is the peak. The workload's average includes filling and draining and
       is lower.
   * - ``shift``
     - 50% flop toggle with all clock gates open and the SRAMs idle, on the
       four shift phases.

Sign-off measures the ``func`` case at both levels. The project's IR script
covers ``shift``, and adds the slice and top drops of each case. Both IR maps
are delivered.

Budgets
=======

Throughput
----------

The coherent workload (``rtu_tb +test=workload``, 24 cycles of intersection
latency) must give at least 3.4 tests a cycle over its full-bins window. It
gives 3.558, against 3.08 with the earlier issue of one bundle context and one
node request per slice. Over that window slice 0 spends its cycles as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Slice 0
     - Share of cycles
   * - issuing a beat
     - 88.6%
   * - waiting for node headers
     - 4.7%
   * - giving way to an arrival's record write
     - 5.0%
   * - waiting for a retirement credit
     - 1.7%

Register inventory
------------------

.. list-table:: Flip-flops of one slice at ``BINS`` = 128, plan estimate
   :header-rows: 1
   :widths: 40 35 25

   * - Registers
     - Derivation
     - Flops
   * - ray state
     - 256 slots x 8 bits
     - 2,048
   * - per-bin registers
     - 128 bins x 34 bits
     - 4,352
   * - retirement queue
     - 32 entries x 76 bits
     - 2,432
   * - ready queue
     - 128 entries x 7 bits
     - 896
   * - tag table
     - 32 tags x 24 bits
     - 768
   * - free-bin map
     - 128 x 1 bit
     - 128
   * - total
     -
     - 10,624

This inventory is the plan's estimate, 10,624 flops at ``BINS`` = 128 before
port, pipeline, directory valid and BIST registers. Its ready queue became a
ready set of one bit per bin. The counts of the first synthesis, which include
all registers, are these:

.. list-table:: First synthesis, slow corner, 1,176 ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - ``BINS``
     - Cells
     - Flip-flops
   * - slice
     - 64
     - 29,189
     - 9,210
   * - slice
     - 128
     - 36,791
     - 11,712
   * - top, slices as black boxes
     -
     - 13,160
     - 3,831

The slice's cell counts include its nine macros. As ``SDFHx1_ASAP7_75t_R``
scan flops of 0.36 um2, the 9,210 flops of a slice at ``BINS`` = 64 take about
3,300 um2. The current RTL synthesizes as follows, and both levels meet the
synthesis timing estimate at 1,176 ps:

.. list-table:: Synthesis of the current RTL, slow corner, 1,176 ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - ``BINS``
     - Cells
     - Flip-flops
   * - slice, without its macros
     - 64
     - 28,274
     - 9,351
   * - top, slices as their timing view
     -
     - 13,339
     - 3,968

Cells and area
--------------

``BINS`` is 64. It was set at the first synthesis as the value nearest the
plan's 25,000-cell estimate: a slice has 29,189 cells with ``BINS`` = 64 and
36,791 with 128, its nine macros included. Both were synthesized at the slow
corner for 1,176 ps and met the timing estimate for layout. Layout adds to
these counts: the slice's 874 SRAM inputs need about five hold buffers each at
the fast corner, about 4,400 cells, and the tree and repair add 10 to 20%. The
sign-off configuration plans 50,000 cells for the slice and 28,000 for the top
and accepts up to 1.5 times that. If the count is off, the planned size is
corrected and nothing is padded or cut.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Plan estimate
     - First synthesis, ``BINS`` = 64
   * - slice cells
     - 25,000
     - 29,189
   * - top cells
     - 14,000
     - 13,160
   * - unit cells
     - 114,000
     - about 130,000
   * - slice standard-cell area
     - 6,000 um2
     - about 4,186 um2 before scan and layout (9,195 um2 with macros)
   * - slice outline
     - 155 x 132 um
     - about 146 x 125 um, derived under Floorplan; frozen at 149.04 x
       129.60 um
   * - top outline
     - 420 x 320 um
     - about 410 x 315 um, derived under Floorplan; frozen at 415.584 x
       319.680 um

Timing
------

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV and
uncertainties of 35 ps for setup and 10 ps for hold in all modes. At 1.176 ns
a register-to-register path has 1,141 ps after the setup uncertainty. After
global placement the worst slow-corner slack must be no worse than -59 ps (5%
of the period), since the tree and repair still have to recover it.

Hold margins
------------

Hold is repaired to a margin above zero, because the repair works on estimated
wires or on the flow's own extraction, and sign-off and the flat unit time the
layout in other ways. Every level and the flat unit must keep at least 5 ps of
hold slack at FF after sign-off. That is the margin of the plan, and it covers
the slice's views and the mean clock arrival of the flat unit, as follows.

* The slice's views are pessimistic at the boundary. On the ends out of the
  slices the flat unit finds about 10 ps more hold slack than the top's
  sign-off, which reads the slice through its view (18.5 ps against 8.1 ps at
  FF in run R18), so the views need no margin of their own. Inside a slice the
  flat unit and the slice's own sign-off agree within 1 ps.
* Up to release 1.2 the flat unit counted the port budgets from the mean
  clock arrival over all registers, nine in ten of them in the slices, and
  from a reference register in a slice, which shares none of the top's tree
  below the clock port. Its input ends then kept 14 ps less hold slack than
  the top alone at FF, at most 18 ps (run R18, trial 3). Since release 1.3 the
  flat timing check reads each mode's constraints on the top alone with the
  slice's timing view, as sign-off does, so the budgets count from a register
  of the top near the mean of the top's own registers (run R24). The
  allowances below were sized for the earlier reading and are kept, because
  the layout of release 1.2 is kept. The top's stages time the functional
  inputs 20 ps earlier than the constraints, and the ring inputs
  10 ps earlier. The ring inputs' budget is half the period and their hold
  delay stands on their setup paths: with 20 ps they set the top's least setup
  slack in run R20, and without an allowance the flat unit kept 2.2 ps of hold
  there (run R21). Sign-off reads the constraints as they are, and the flat
  timing check reports the worst hold from each group of inputs.
* Sign-off times the top's long clock trunk nets later at FF than the flow
  does. Where launch and capture share that tree the two agree within 1 ps at
  the median, but on the paths out of the slices, whose launch passes the
  slices' own pin tree, sign-off's hold slack was 13.6 ps lower at the median
  and 17.8 ps at one end in twenty (run R21). The top's stages take the
  slices' own delays 8% earlier for hold, about 17 ps at FF.

The repairs add what the repair itself cannot see:

* On extracted wires the flow's extraction and timing differ from sign-off's
  by up to 5 ps where launch and capture share the clock tree (R17: 1.4 ps at
  the worst end; R18: 8.1 ps at sign-off where the flow had at least 10 ps),
  so the last repair aims at 10 ps, with the allowance above out of the
  slices.
* On global routes, estimates from the extraction rules put the registers'
  clock arrivals within 2 ps of extraction at FF (at most 5 ps), and 99% of the
  ends that start at a register within 5 ps, so that repair aims at 15 ps at
  the top. The slice's repair on global routes aims at 10 ps. Its 1,792 scan
  links between clock leaves sit close to the margin, and 15 ps buffered 1,000
  of them where 10 ps buffered 481 (run R21). The repair on extracted wires
  then mends the few ends that 10 ps leaves short.
* Before global routing the data wires are not known closely enough, and
  neither level repairs hold at the clock tree.

At both levels hold repair pads only the ends that miss the margin, and only
up to it, with the delay cells kept for hold repair. Setup is repaired to
10 ps at the tree and 5 ps after it. At the top, setup is repaired again on
global routes after hold repair, which can slow a net that also carries late
paths, and the slice repairs both in one call there. The slice's last repair
aims setup at 80 ps, the slack of its release 1.1 layout. The slice is placed
and its tree built on the kit's wire values, because its tree came out with
twice the spread at FF once the extraction rules were read (run R21), and its
later stages estimate from the rules as the top's do.

Port budgets and modes
----------------------

A port budget is the part of the period that the neighbor uses, given as
input or output delay against the mean clock arrival at the port registers.
Every data, ring and scan port has a budget in every mode, with a minimum
delay of 0. Budgets are on ``clk`` unless the table names another clock.

.. list-table::
   :header-rows: 1
   :widths: 22 17 11 22 28

   * - Ports
     - ``func``, ``mbist``
     - ``capture``
     - ``shift``
     - Neighbor
   * - ``bnd_``, ``bnd_node_``, ``res_``
     - 470 ps
     - 470 ps
     - 2.0 ns on ``scan_clk0``
     - abutting intersection unit
   * - ``nf_``
     - 590 ps
     - 590 ps
     - 2.0 ns on ``scan_clk0``
     - L1, across the RT core
   * - ``ray_``, ``ret_``
     - 650 ps
     - 650 ps
     - 2.0 ns on ``scan_clk0``
     - shader core, across the RT core
   * - ``ring_in_``, ``ring_out_``
     - 5 ns on ``ring_clk``
     - 588 ps
     - 2.0 ns on ``scan_clk0``
     - ring neighbors
   * - ``scan_in``, ``scan_out`` [139:0]
     - 100 ps
     - 100 ps
     - 2.0 ns on the chain's phase clock
     - tester
   * - ``scan_in``, ``scan_out`` [140]
     - 100 ps on ``ring_clk``
     - 100 ps
     - 2.0 ns on ``scan_clk0``
     - tester
   * - ``scan_en``
     - held at 0
     - held at 0
     - 2.0 ns on ``scan_clk0``
     - tester

In ``func`` the period less the budget and the setup uncertainty is left
inside: 671 ps at the lanes and the broadcast, 551 ps at ``nf_`` and 491 ps at
``ray_`` and ``ret_``. Each port is registered next to its pin, and only a
short wire and one register's setup or clock-to-output time use that share. In
``capture`` the ring registers run on ``clk``, so the ring ports get half its
period.

Outside ``shift`` the scan ports are static: ``scan_en`` = 0 holds every scan
flop on its functional input, so nothing on them reaches a register. Their
100 ps budget says so, and it leaves the period to the hold delay that the
slices' chains need in ``shift``, since they pass straight through the top.
The ring chain's ports count from the clock of the ring registers. In
``shift`` every port gets 2.0 ns on its phase clock, the slice chains on
``scan_clk``\ k and all other ports on ``scan_clk0``.

Each mode holds ``test_mode`` and ``scan_en`` by case analysis at the values
of the table in Modes and test, and the tester changes them only while the
clocks stand still. ``clk`` is held low in ``shift``, and ``scan_clk0`` to
``scan_clk3`` are held low outside ``shift``, because each still reaches the
slices' clock multiplexers. ``BIST_CTRL.MODE`` (the register
``u_registers.bist_mode``) is held at 0 in ``func`` and at 1 in ``mbist``.
``scan_en`` reaches all flops and clock gates of the unit and gets a buffer
tree of its own.

The resets and ``ring_node_id`` are bounded with
``set_max_delay -ignore_clock_latency``, the resets by 1,176 ps and the strap
by 5 ns, each with a hold false path. The resets reach only the clear pins of
their synchronizers, which release on the clock, and the strap does not change
while the unit runs. Each direction between ``clk`` and ``ring_clk`` is
bounded at 1,176 ps in the same way, with no hold check, so the held address
and data settle before the synchronized request acts on them. No exception lies
inside one clock.

Each port of the slice, its scan ports included, has 0.45 ns of input and
output delay on ``clk`` in ``func``, ``capture`` and ``mbist``, and 2.0 ns on
``scan_clk`` in ``shift``. The 0.45 ns is the top's share: a top register and
the wire between it and the slice edge, up to about 250 um for the lanes of
slices 1 and 3 on M7. The slice keeps the other 0.69 ns, of which its port
registers use little. Sign-off does not compare the budgets of the two levels,
and the project's flat timing run checks the paths across the boundary.

The top times the slices through their timing views at the slow, typical and
fast corners. They are written from the routed slice, one corner a session,
with the constraints of all modes and without driving cells, so that every
port has its arcs and every arc carries the slice's clock insertion.

Drivers and loads
-----------------

All input ports of both levels, the clocks included, are driven by
``BUFx4_ASAP7_75t_R``, a mid-size buffer (drive 4, within the limit of 8), as
the repeaters of the neighbors would be. Output loads follow the distance to
the neighbor:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Outputs
     - Load
     - Reason
   * - top ``bnd_``, ``bnd_node_``
     - 4 fF
     - one input pin of about 1 fF and about 15 um of wire at 0.2 fF/um
   * - top ``ray_``, ``ret_``, ``nf_``
     - 20 fF
     - about 100 um of wire up to the first repeater, and its pin
   * - top ring and scan outputs
     - 10 fF
     - a neighbor at moderate distance
   * - slice ``bnd_``
     - 20 fF
     - the lanes of slices 1 and 3 cross the neighboring slice to the top's
       port registers
   * - other slice outputs
     - 10 fF
     - top logic across the channel

Threshold voltage
-----------------

LVT is the base. SLVT is allowed on at most 35% of the cells at each level and
in the unit as a whole.

Verification
============

The self-checking testbench ``rtu_tb`` is written from this specification and
*Frauenfeld-RTU interface*. Its scoreboard matches every retirement to the ray
accepted under that ID, and its models of the intersection unit and the L1 use
the synthetic BVH above. The slice is tested where it stands, through
``dut.u_slice0``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it covers
   * - ``rtu_tb +test=workload``
     - sustained coherent workload at 24 cycles of intersection latency,
       reporting ``tests_per_cycle`` (see Throughput), the full-bins window
       for IR and the activity for power
   * - ``rtu_tb +test=bins``
     - bin pressure and reuse, back-to-back appends across a bin fill,
       the minimum age limit
   * - ``rtu_tb +test=age``
     - age limit 1 under coherent traffic
   * - ``rtu_tb +test=cache``
     - two, three and four slices missing on one set and on one node, fills
       in any order and timed around the merge
   * - ``rtu_tb +test=backpressure``
     - retirement backpressure with all slots in use and slot reuse,
       leaf bursts with ``ret_ready`` toggling
   * - ``rtu_tb +test=core_reset``
     - core reset alone in mid-traffic with fills and results outstanding,
       an access in the first cycle after it
   * - ``rtu_tb +test=ring``
     - ring accesses before, during and just after a core reset, ring reset
       alone in traffic
   * - ``rtu_tb +test=bist``
     - memory BIST of all 39 macros through the ring, traffic before and
       after it
   * - ``rtu_tb +test=overflow``
     - stack overflow, parking, drain by age
   * - ``rtu_tb +test=traffic``
     - mixed traffic with random ready patterns and packets for other ring
       nodes
   * - ``rtu_tb +test=tags``
     - results held back until every slice has all 32 bundle tags busy, the
       child base of each tag checked through the rays' next nodes
   * - ``rtu_tb +test=rounds``
     - partial bins left by age after releases of held results, at ``AGE`` 40
       and 24 with ``WATERMARK`` 0, timed in sweeper rounds
   * - four-state reset simulation
     - no control output is unknown after reset
   * - latency bench ``rtu_latency_tb``
     - result-to-bin latency of each slice, into a new bin and into an
       existing one, against 7 cycles
   * - scan shift simulation
     - a random stream shifted through every chain of the routed netlists, 32
       chains in the slice and 141 in the unit
   * - flat timing and shift skew
     - every mode at SS, TT and FF with the four routed slices in place, paths
       across the slice boundary, skew within each phase
   * - IR run
     - the ``func`` and ``shift`` cases at 1.25 times peak power at both
       levels, the sum of the two levels' drops, and an IR map of each
   * - targets check
     - SLVT share, utilization, chain lengths and phases traced through the
       routed netlists
   * - floorplan check
     - utilization, keep-outs, pin sides and layers, macro orientation,
       chains, routing layers and the flow's settings, at the top also the
       aspect ratio, slice channels, south pin order and feed points; in CI
       on the placed slice, in ``make signoff`` on the placed and routed DEFs
       of both levels
   * - sign-off at each level
     - all checks of the sign-off command, the ``func`` IR case included
