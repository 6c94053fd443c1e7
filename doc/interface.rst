========================
Frauenfeld-RTU interface
========================

The unit takes rays from its shader core and returns their retirements, sends
bundles to the intersection unit and takes its results, reads nodes from the L1
and answers register accesses on the ring. All ports of ``rtu`` and
``rtu_slice`` are synchronous to the rising edge of ``clk`` unless their table
says otherwise, and signals are active high unless the name ends in ``_n``. A
per-lane field of lane l sits at ``[w*l +: w]`` of its port, where w is the
field's width, and lane l is served by slice l. Data outputs are undefined
while their valid bit is 0.

The column "In reset" gives the value of an output while the logic behind it
is in reset. No port accepts a transfer while the logic behind it is in reset.

Ports of rtu
============

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
     -
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
     -
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - shift clocks, 200 MHz, rising at 0, 1.25, 2.5 and 3.75 ns
     -
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously
     -
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asserted asynchronously
     -
   * - ``test_mode``
     - in
     - 1
     - 1 in ``shift`` and ``capture``, static in each mode
     -
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift``, static in each mode
     -
   * - ``scan_in``
     - in
     - 141
     - chain inputs: slice k at [32k+31:32k], top core at [139:128], ring at
       [140]
     -
   * - ``scan_out``
     - out
     - 141
     - chain outputs, same order (0 in the RTL, driven by the stitched
       chains)
     -
   * - ``ring_node_id``
     - in
     - 4
     - static strap, this unit's node number on the register ring
     -

Ray port (shader core)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``ray_valid``
     - in
     - 1
     - the shader core offers a ray
     -
   * - ``ray_ready``
     - out
     - 1
     - registered, a ray is accepted in a cycle with ``ray_valid`` and
       ``ray_ready`` both 1
     - 0
   * - ``ray_data``
     - in
     - 256
     - ray record, eight FP32 words from [31:0]: origin x, y, z, inverse
       direction x, y, z, t min, t max
     -
   * - ``ray_id``
     - out
     - 10
     - registered, ``{slice, slot}`` that the ray accepted in this cycle
       takes, meaningful while ``ray_ready`` is 1
     - undefined

Retirement port (shader core)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``ret_valid``
     - out
     - 1
     - registered, a retirement is offered
     - 0
   * - ``ret_ready``
     - in
     - 1
     - the shader core takes it, into a two-entry skid buffer
     -
   * - ``ret_status``
     - out
     - 2
     - bit 0 hit, bit 1 the ray's stack overflowed at some time
     - undefined
   * - ``ret_id``
     - out
     - 10
     - ray ID, as given on ``ray_id``
     - undefined
   * - ``ret_t``
     - out
     - 32
     - hit t, 0 for a miss
     - undefined
   * - ``ret_prim``
     - out
     - 32
     - primitive ID, 0 for a miss
     - undefined

Bundle beats and node broadcast (intersection unit)
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``bnd_valid``
     - out
     - 4
     - one bit per lane, a beat leaves in this cycle
     - 0
   * - ``bnd_slot``
     - out
     - 4 x 8
     - the ray's slot, returned in its result
     - undefined
   * - ``bnd_tag``
     - out
     - 4 x 5
     - bundle tag, returned in the result
     - undefined
   * - ``bnd_buf``
     - out
     - 4 x 1
     - node buffer of the lane that the beat reads
     - undefined
   * - ``bnd_ray``
     - out
     - 4 x 256
     - ray record, as received on ``ray_data``
     - undefined
   * - ``bnd_node_valid``
     - out
     - 1
     - load a node record into a buffer in this cycle
     - 0
   * - ``bnd_node_lane``
     - out
     - 2
     - lane whose buffer is loaded
     - undefined
   * - ``bnd_node_buf``
     - out
     - 1
     - buffer of that lane
     - undefined
   * - ``bnd_node_data``
     - out
     - 256
     - the 256-bit node record
     - undefined

Results (intersection unit)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - in
     - 4
     - one bit per lane, a result in this cycle
   * - ``res_slot``
     - in
     - 4 x 8
     - the beat's slot
   * - ``res_tag``
     - in
     - 4 x 5
     - the beat's tag
   * - ``res_mask``
     - in
     - 4 x 4
     - bit i set when child (child base + i) is hit, 0 for a leaf
   * - ``res_order``
     - in
     - 4 x 8
     - child numbers from nearest to farthest, two bits each, nearest in
       [1:0], 0 for a leaf
   * - ``res_hit``
     - in
     - 4 x 1
     - a leaf was hit, 0 for an inner node
   * - ``res_t``
     - in
     - 4 x 32
     - hit t of a leaf hit, otherwise 0
   * - ``res_prim``
     - in
     - 4 x 32
     - primitive ID of a leaf hit, otherwise 0

Node fill (AXI4 read from the L1)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``nf_arvalid``
     - out
     - 1
     - ARVALID
     - kept in a core reset alone, 0 when both resets are asserted
   * - ``nf_arready``
     - in
     - 1
     - ARREADY
     -
   * - ``nf_araddr``
     - out
     - 32
     - ARADDR, the byte address of the node
     - kept as ``nf_arvalid``
   * - ``nf_arid``
     - out
     - 2
     - ARID, the requesting slice
     - kept as ``nf_arvalid``
   * - ``nf_rvalid``
     - in
     - 1
     - RVALID
     -
   * - ``nf_rready``
     - out
     - 1
     - RREADY
     - 0
   * - ``nf_rdata``
     - in
     - 256
     - RDATA, the node record
     -
   * - ``nf_rid``
     - in
     - 2
     - RID
     -
   * - ``nf_rresp``
     - in
     - 2
     - RRESP
     -
   * - ``nf_rlast``
     - in
     - 1
     - RLAST, must be 1 on each beat
     -

Register ring (on ring_clk)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``ring_in_valid``
     - in
     - 1
     - a packet arrives
     -
   * - ``ring_in_op``
     - in
     - 2
     - 0 read request, 1 write request, 2 read response, 3 write response
     -
   * - ``ring_in_err``
     - in
     - 1
     - in a response, the access failed
     -
   * - ``ring_in_addr``
     - in
     - 12
     - [11:8] node number, [7:0] register word address
     -
   * - ``ring_in_data``
     - in
     - 32
     - write data, or the data of a response
     -
   * - ``ring_out_valid``
     - out
     - 1
     - registered, a packet leaves
     - 0
   * - ``ring_out_op``, ``ring_out_err``, ``ring_out_addr``,
       ``ring_out_data``
     - out
     - 2, 1, 12, 32
     - registered, same fields as ``ring_in_``
     - undefined

Shader core
===========

A ray is accepted in a cycle in which ``ray_valid`` and ``ray_ready`` are both
1, and it takes the ID shown on ``ray_id`` in that cycle. The shader core must
record that ID, because the unit has no other ray ID. ``ray_ready`` and
``ray_id`` come from registers and do not depend on ``ray_valid``, and the unit
does not require ``ray_valid`` to stay high until a ray is accepted.
``ray_ready`` is 0 while no slice offers a free slot.

The dealer gives the slices their turn in order after the slice last taken:
``ray_id`` names the first slice after it, in the order 0 to 3 and back to 0,
that offers a slot, leaving out for three cycles a slice whose offer was just
taken (see Rules at the slice boundary). The turn moves on only when a ray is
accepted. While no ray is taken, ``ray_id`` keeps naming the same slice and
slot, unless a slice earlier in turn begins to offer one. The shader core must
therefore not wait for a particular slice, because the dealer would keep
offering the one in turn.

Every accepted ray gets exactly one retirement, unless a core reset comes
first. Retirements leave in any order. Once ``ret_valid`` is 1, it and every
``ret_`` output stay unchanged until the retirement is taken (a cycle with
``ret_ready`` 1), except that a core reset withdraws it. ``ret_ready`` may
change in any cycle.

A slot stays in use until its retirement is taken at the port. The same ID can
show on ``ray_id`` only in a cycle after the one in which its retirement was
taken. The shader core can therefore reuse its record of an ID as soon as it
takes the retirement, and no two rays in the unit share an ID.

The retirement carries 76 data bits (status, ID, hit t and primitive ID). The
ray port has no ID field, so the unit assigns the 10-bit ID itself, and a
96-bit record would only add constant bits.

Intersection unit
=================

Each lane has two node buffers in the intersection unit. Before a bundle, the
unit loads the bundle's node record into one buffer of the lane with a
broadcast (``bnd_node_valid``), and then sends the bundle's beats, each naming
that buffer in ``bnd_buf``. One broadcast at most leaves per cycle, for any
lane. The unit guarantees the following:

* The broadcast of a bundle's node arrives at least one cycle before the
  bundle's first beat.
* A broadcast into buffer b of lane l arrives only after all beats that name
  buffer b of lane l for the node before it, at the earliest in the cycle after
  the last of them.
* At most one beat per lane leaves per cycle.

The bundles of a lane need not alternate between its two buffers, because a
slice streams whichever bundle has its node first.

The intersection unit must keep these rules:

* It takes each beat and broadcast in the cycle it arrives (there is no
  ready), and reads the buffer that a beat names in that cycle.
* It returns exactly one result per beat, on the beat's lane, with the beat's
  slot and tag, 8 to 24 cycles later. A beat at ``bnd_`` in cycle t has its
  result at ``res_`` in a cycle from t+8 to t+24.
* It returns at most one result per lane per cycle, in any order.
* ``res_mask`` sets only bits of children that are valid in the node's child
  valid mask, because the unit pushes all children whose bits are set.
* For a leaf, ``res_mask`` and ``res_order`` are 0, and ``res_t`` and
  ``res_prim`` are 0 unless ``res_hit`` is 1.
* For an inner node, ``res_hit``, ``res_t`` and ``res_prim`` are 0, and
  ``res_order`` names each of the four children once.

Results are not stalled. The unit pushes the hit children from farthest to
nearest, and the nearest becomes the ray's next node, following the traversal
rules of *Frauenfeld-RTU specification*, section Traversal rules. For
verification, the intersection unit model computes its results with the
synthetic function of *Frauenfeld-RTU specification*, section Synthetic BVH and
intersection function.

Node fill
=========

A node cache miss is read from the L1 with one AXI4 read of one 32-byte beat.
``nf_araddr`` is ``{NODE_BASE[31:5], 5'b0} + 32 * node``, modulo 2^32, and
``nf_arid`` is the number of the slice whose request missed. The burst fields
are not ports and are tied at integration (ARLEN 0, ARSIZE 32 bytes, ARBURST
INCR). The node cache keeps one miss register per slice, so at most one read
per ARID and four in all are outstanding. When several misses wait for their
reads, the reads go out lowest slice first. Reads of different IDs may return
in any order.

The unit follows the AXI4 handshake rules. Once ``nf_arvalid`` is 1, it stays 1
with ``nf_araddr`` and ``nf_arid`` unchanged until ``nf_arready`` is 1, also
through a core reset alone. ``nf_rready`` may be 0 in any cycle. It is 0 in
the cycle after each accepted beat, so the unit takes at most one R beat every
second cycle, and it is 0 throughout a core reset. Each read is one beat, so
``nf_rlast`` must be 1 on each beat, and ``nf_rid`` must return the read's
ARID. The unit registers the R channel at the port and counts a read as ended
on its beat with RLAST = 1. An ``nf_rresp`` other than OKAY sets the sticky bit
0 of ``STATUS``, and the data is used as it is.

Register ring
=============

The ring carries one packet per ``ring_clk`` cycle. A packet that is a request
(op 0 or 1) and whose ``addr[11:8]`` equals ``ring_node_id`` is taken out of
the ring. All other packets, responses included, are forwarded to
``ring_out_`` after one register stage. The node serves one request at a time.

* A read request is answered with op 2, the same address and the register's
  value in ``data``.
* A write request is answered with op 3, the same address and the written
  data.
* ``err`` = 1 in a response means that the access failed and left no lasting
  effect. An error read response carries data 0, also for a read that a core
  reset ends, and an error write response carries the written data.
  The node answers with ``err`` = 1 at once, in the slot that the request
  freed, for an unmapped address, for a request that arrives while the node is
  busy, and for an access to a core register while ``RING_STATUS.CORE_RESET``
  is set. The node is busy from a core register access that it takes until
  the access's response has left, and a request in the ring cycle in which
  that response is on ``ring_out_`` may also be refused.
* Any other response is put on ``ring_out_`` in the first cycle in which the
  node has nothing to forward.

An access to a core register crosses to ``clk`` by a request and acknowledge
handshake, and its response takes a few ring cycles. The ring node has no
time-out, and the ring master should resend an access that failed.

``RING_STATUS.CORE_RESET`` reads 1 after power-on, and core registers can be
accessed only after you have cleared it by writing 1 to it.

Registers
=========

All registers are 32 bits wide and in the core domain, except
``RING_STATUS``. Bits that a row does not name are reserved: they read as 0
and ignore writes. A write to a read-only register is ignored and answered with
``err`` = 0. The core registers take their reset values at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52545501
     - unit identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``FLUSH``: writing 1 invalidates the node cache, reads 0
   * - 0x02
     - ``ROOT``
     - RW
     - 0
     - [23:0] root node index, pushed for each arriving ray
   * - 0x03
     - ``NODE_BASE``
     - RW
     - 0
     - [31:5] byte address of node 0, whose bits 4:0 are 0
   * - 0x04
     - ``AGE``
     - RW
     - 64
     - [7:0] age limit in sweeper rounds: an open bin is evicted when its
       age, which counts rounds modulo 256, is at least ``AGE``. 0 turns age
       eviction off, so partial bins then drain only under pressure
   * - 0x05
     - ``WATERMARK``
     - RW
     - 8
     - [6:0] while a slice has fewer free bins than this, it also evicts the
       open bins whose age is at least the highest age of the previous round,
       oldest first
   * - 0x06
     - ``BIST_CTRL``
     - RW
     - 0
     - bit 0 ``START``: writing 1 starts all BIST engines, reads 0.
       bit 1 ``MODE``: the memory wrappers select the BIST engines
   * - 0x07
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 ``DONE``: all engines have finished their run.
       bit 1 ``FAIL``: any fail bit is set
   * - 0x08
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - fail bits 31:0
   * - 0x09
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - [6:0] fail bits 38:32
   * - 0x0A
     - ``RAYS_IN``
     - RO
     - 0
     - rays accepted at the ray port, wrapping 32-bit count
   * - 0x0B
     - ``RAYS_OUT``
     - RO
     - 0
     - retirements taken at the retirement port
   * - 0x0C
     - ``TESTS``
     - RO
     - 0
     - beats sent at ``bnd_``, all lanes together. A registered sum of the
       four lanes' beats feeds the count, so a beat counts two cycles after
       it leaves
   * - 0x0D
     - ``STATUS``
     - RO
     - 0
     - bit 0 an R beat had a response other than OKAY (sticky until a core
       reset). Bit 1: fill drain or any lane holding issue, as after a core
       reset.
   * - 0x80
     - ``RING_STATUS``
     - W1C, ring
     - 1
     - bit 0 ``CORE_RESET``: set in each ring cycle in which the core is
       in reset, kept until a 1 is written to it. Reads 1 after power-on and
       is not changed by a ring reset alone

.. list-table:: BIST fail bits
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Macro
   * - 9k to 9k+8
     - slice k: ray0, ray1, stack0, stack1, stack2, stack3, directory,
       bins0, bins1
   * - 36, 37
     - node data way 0, way 1
   * - 38
     - node tags

To run memory BIST, make sure the unit holds no ray (``RAYS_IN`` equals
``RAYS_OUT``) and that the shader core offers none. Write 0x3 to
``BIST_CTRL`` (``MODE`` and ``START`` together), poll ``BIST_STATUS`` until
``DONE`` is 1, read the fail bits, and write 0 to leave ``MODE``. A run takes
2,561 core cycles. It destroys the contents of all macros, and at its end the
node cache and the slices' directories are invalidated. Each engine sends a
clear pulse to its wrappers when a run starts, and holds it during reset,
which clears the fail bits.

Write ``ROOT``, ``NODE_BASE`` and ``FLUSH`` only while the unit holds no ray.
The node cache is tagged by node index, so write 1 to ``FLUSH`` after each
change of ``NODE_BASE``. A ray reads ``ROOT`` when its arrival enters the
rebin pipeline, which can be many cycles after it was accepted, and a node that
was read before a flush can still be used by bundles in flight. ``AGE`` and
``WATERMARK`` may be written at any time and take effect within a few cycles.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several node requests in one cycle
     - The node cache tracks eight requesters, one per node buffer of each
       slice. One lookup is granted per cycle, round-robin over the
       requesters, in cycles in which no fill holds the SRAMs. A request
       waits for at most seven other lookups, and for two cycles for each
       fill that arrives meanwhile. The order among the requesters is free.
   * - Two requesters miss one node
     - The first lookup misses, takes its slice's miss register and issues
       one read. The second finds that register open for the same node and
       merges. The fill answers the first requester from the fill data and,
       in its write cycle, sends the merged requester back to lookup, whose
       arbitration it enters one cycle later. One read is made. A replay that
       misses, because the node was evicted in between or the fill installed
       nothing, becomes a fresh miss with its own read.
   * - Both node buffers of one slice miss different nodes
     - The first miss takes the slice's miss register and issues its read.
       The second waits for that register, as a merged requester waits, and
       goes back to lookup when the first fill is written. It then hits, or
       misses and takes the register for its own read.
   * - Two slices miss different nodes of one set
     - Each issues its own read. The fills may return in any order. Each
       fill reads the set's tag row and writes it back with only its own way
       changed, and no lookup reads the SRAMs from the fill's read to its
       write. The first fill takes the LRU way and the second the other way,
       so both nodes are valid afterwards and both slices are answered.
   * - Three or four slices miss different nodes of one set
     - Each issues its own read, and each fill takes the LRU way of the set at
       the time it arrives, so a later fill can evict an earlier one. Each fill
       answers the requester that issued it directly from the fill data, so
       each gets its record even when its node is evicted at once. The set
       ends with the two nodes filled last. Every request is answered exactly
       once and no requester waits for a node that is no longer coming.
   * - A fill and a lookup on one set
     - No lookup reads the SRAMs while the fill holds them, for its tag read
       and its write. A lookup read before compares with the old row, and
       one read after with the new row, which can hit the filled node or miss
       a node that the fill evicted.
   * - A lookup that merges with a miss whose fill is being written
     - This does not occur. No lookup compares in a fill's write cycle, so
       every merge is recorded before it, and the write sends all merged
       requesters back to lookup.
   * - Two node broadcasts due in one cycle (a hit and a fill)
     - This does not occur, because no lookup reads while a fill holds the
       SRAMs, so a hit and a fill never answer in one cycle.
   * - A fill and a write of ``FLUSH``
     - A fill whose miss saw a ``FLUSH`` answers its requester from the fill
       data but installs nothing, and the node ends invalid. The end of BIST
       acts as a flush. Flushing is allowed only while the unit holds no ray,
       and then no fill is outstanding.
   * - An append and an eviction of one bin in one cycle
     - The append takes place. An eviction does not take the bin that
       pipeline cycle 5 holds, so the sweeper passes over it. If the append
       fills the bin, the append closes and queues it. A ray in cycle 4 whose
       candidate is evicted takes a new bin in its cycle 5.
   * - An append that closes one bin and an eviction of another bin in one
       cycle
     - Both bins enter the ready set, which takes both in one cycle, and
       issue picks among the ready bins round-robin. Each bin is closed and
       queued exactly once. Once a bin is ready, every other bin of its slice
       is taken at most once before it. At the port, at most 63 other bundles
       of the slice are broadcast after the bin is ready and before its own
       broadcast, besides the two that the bundle contexts may already hold.
       A bin of a node that the other context has waited on for longer than
       a hit takes is passed over and can wait another round.
   * - Two rays with one node in pipeline cycles 4 and 5
     - The ray in cycle 4 takes the bin that the ray in cycle 5 ends with,
       including a bin newly taken from the free map. If that bin closed, the
       ray in cycle 4 takes a new bin in its cycle 5.
   * - A ray of a third node in a directory set whose two ways hold open
       bins of other nodes
     - The third node replaces one of them in the directory. The replaced
       node's bin then takes no more rays and leaves by age or pressure, so
       one node can have two open bins.
   * - A result, an unpark and an arrival in one slice cycle
     - The result enters the rebin pipeline. The parked ray stays parked and
       is tried again in a later cycle, and the arrival waits in the slice's
       arrival queue. Unparking takes at most one ray every second cycle, and
       only while free bins exist. The order in which parked rays are
       unparked is free.
   * - An arrival and a beat on the ray store
     - The arrival's record write waits up to three cycles for a cycle
       without a beat. On the fourth it is forced, and the beat waits one
       cycle, so the lane has a one-cycle gap.
   * - A retirement and the reuse of its slot
     - The slot is released in the cycle after the retirement is taken at
       ``ret_``. Its ID can be offered on ``ray_id`` only after that.
   * - Retirements of several slices in one cycle
     - The merge takes them round-robin. A slice shows its next head two
       cycles after a pop, so the merge pops one slice at most every third
       cycle. The order among slices is free.
   * - A packet to forward and a response to send on the ring
     - The packet is forwarded, and the response waits for a cycle with
       nothing to forward.
   * - A ring request while the node is busy
     - Answered at once with ``err`` = 1. The access in progress goes on.
   * - A ring access to a core register during a core reset
     - An access that the core has not served when its reset asserts ends
       with ``err`` = 1 and has no effect. An access that arrives after the
       assertion and before ``CORE_RESET`` is set is either served or ends
       with ``err`` = 1. Once ``CORE_RESET`` is set, within four ring cycles
       of the assertion, a new access is answered at once with ``err`` = 1.
       ``RING_STATUS`` can be read and written throughout.
   * - A ring access just after a core reset
     - ``CORE_RESET`` stays set after the reset ends, so accesses to core
       registers still get ``err`` = 1. Clear it by writing 1 to
       ``RING_STATUS`` and reading it back until it reads 0, because a clear
       while the core is still in reset, or before the end of the reset has
       been synchronized, does not hold. The first access after the clear is
       served once and normally, because the core side acts on a request only
       after it has seen the request low since its reset.
   * - A write of 1 to ``CORE_RESET`` while the core is in reset
     - The flag stays set.
   * - A core reset with fills and results outstanding
     - The counts of outstanding fills per ARID and of results in flight per
       lane are kept. Until its lane's count reaches zero, every result that
       arrives, during the reset or after it, decrements the count and is
       dropped. After the reset, ``nf_rready`` returns to 1 and fills are
       taken and dropped until every fill count is zero. A fill count falls
       with each beat with RLAST = 1, and since the R channel is registered
       first, the fill drain ends in the third cycle after the last such beat
       is taken. No read is issued until the fill drain ends, and a slice
       sends no beat (``hold_issue``) until its lane's count is zero.
       ``STATUS`` bit 1 is set meanwhile. Rays may be accepted and binned
       during the drain.

Resets at the ports
===================

A core reset alone (``rst_n``) clears the slices, the node cache, the
registers and all rays in the unit. ``ray_ready``, ``ret_valid``,
``bnd_valid``, ``bnd_node_valid`` and ``nf_rready`` are 0 at every clock edge
from the fourth after ``rst_n`` falls to the fifth after it rises, through the
core synchronizer and its two plain flops. A pending AR stays on the port until
it is taken, and no new read starts during the reset. The ring keeps
forwarding, and ``RING_STATUS.CORE_RESET`` is set. After the reset the unit
drains the fills and results that were outstanding, as given above.

A ring reset alone (``ring_rst_n``) clears the ring node. During it,
``ring_out_valid`` is 0 and packets that arrive at ``ring_in_`` are dropped. An
access that was open gets no response, and a write that was open may or may not
have taken effect. Traversal and the core registers are not affected.

When both resets are asserted, as at power-up, the unit clears everything,
the drain counts and the AR handshake included, and ``nf_arvalid`` is 0. Any
overlap of the two does so, a core reset that begins before a ring reset has
ended included, because the power-on synchronizer is cleared while both are
low. After an overlap shorter than the minimum clear pulse of its flops, the
drain counts and the AR handshake may or may not be cleared. Afterwards
``RING_STATUS.CORE_RESET`` reads 1, and you must clear it before you can
access the core registers.

The neighbors must do the following:

* The shader core treats the rays that have no retirement at a core reset as
  lost, and sends it again after the reset if it is still wanted. A
  retirement offered when the reset asserts is withdrawn.
* The intersection unit keeps running through a core reset alone and returns
  the result of each beat that left the unit, within the 24 cycles.
* The L1 keeps running through a core reset alone, takes a pending AR and
  returns the R beat of each read that it has taken.
* The ring master treats an access that was open at a ring reset as lost.
* The intersection unit, the L1 and the ring neighbors are reset together with
  the unit whenever its two resets overlap, and resets that do not overlap
  are kept apart, as given in *Integration notes*, section Resets.

Ports of rtu_slice
==================

The slice has one parameter, ``BINS`` (64 to 128, default 64), and the unit
uses 64. All outputs come from registers. Inputs are registered before use,
except the quasi-static ``cfg_`` and ``bist_mode`` inputs and the clock and
test pins. ``rst_n`` arrives from the top already synchronized, and the slice
registers it once more, so its reset takes effect and ends one cycle after the
pin changes.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 56 12

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``clk``, ``scan_clk``
     - in
     - 1
     - core clock, shift clock
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, active low, registered once in
       the slice. Hold it low for at least eight cycles, as the top's
       synchronizer does after a core reset of the required length
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chains (``scan_out`` 0 in the RTL)
     -
   * - ``bnd_valid``
     - out
     - 1
     - a beat leaves this cycle
     - 0
   * - ``bnd_slot``, ``bnd_tag``, ``bnd_buf``, ``bnd_ray``
     - out
     - 8, 5, 1, 256
     - the beat, as at the top's ``bnd_`` port
     - undefined
   * - ``res_valid``
     - in
     - 1
     - a result, already registered by the top
     -
   * - ``res_slot``, ``res_tag``, ``res_mask``, ``res_order``, ``res_hit``,
       ``res_t``, ``res_prim``
     - in
     - 8, 5, 4, 8, 1, 32, 32
     - the result, as at the top's ``res_`` port
     -
   * - ``slot_valid``
     - out
     - 1
     - a free slot is offered
     - 0
   * - ``slot_id``
     - out
     - 8
     - the offered slot
     - undefined
   * - ``arr_valid``
     - in
     - 1
     - a new ray for the offered slot
     -
   * - ``arr_slot``, ``arr_ray``
     - in
     - 8, 256
     - its slot and record
     -
   * - ``rel_valid``
     - in
     - 1
     - the retirement of a slot was taken at the unit's port
     -
   * - ``rel_slot``
     - in
     - 8
     - that slot, which is now free
     -
   * - ``nreq_valid``
     - out
     - 1
     - one-cycle pulse, node request for a bundle
     - 0
   * - ``nreq_node``, ``nreq_buf``
     - out
     - 24, 1
     - the node and the buffer of this lane that it goes to
     - undefined
   * - ``nhdr_valid``
     - in
     - 1
     - one-cycle pulse, the answer to a request
     -
   * - ``nhdr_data``
     - in
     - 32
     - the node's header, with bit 29 naming the buffer that the answer
       belongs to
     -
   * - ``rq_valid``
     - out
     - 1
     - the retirement queue has a head
     - 0
   * - ``rq_slot``, ``rq_status``, ``rq_t``, ``rq_prim``
     - out
     - 8, 2, 32, 32
     - the head, with status as ``ret_status``
     - undefined
   * - ``rq_pop``
     - in
     - 1
     - pops the head, registered in the slice
     -
   * - ``hold_issue``
     - in
     - 1
     - while 1, no beat is started, registered in the slice
     -
   * - ``cfg_root``
     - in
     - 24
     - ``ROOT``
     -
   * - ``cfg_age``
     - in
     - 8
     - ``AGE``
     -
   * - ``cfg_watermark``
     - in
     - 7
     - ``WATERMARK``
     -
   * - ``bist_mode``
     - in
     - 1
     - static, the wrappers select the BIST engine
     -
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, start the March C- run of the nine macros
     -
   * - ``bist_done``
     - out
     - 1
     - 1 from the end of a run until the next start, and rises 2,563 cycles
       after the ``bist_start`` pulse
     - 0
   * - ``bist_fail``
     - out
     - 9
     - fail bit per macro, in the order of the BIST fail bits
     - 0 from the second cycle of the reset

Rules at the slice boundary
---------------------------

* ``slot_valid`` and ``slot_id`` come from a register. After ``arr_valid`` in
  cycle t, ``slot_valid`` is 0 in cycle t+2, and the next offer appears in
  t+3 at the earliest. Otherwise they change only from invalid to valid. The
  dealer therefore skips a slice for three cycles after taking its offer. A
  slot is offered only while the slice's arrival queue has room.
* The top sends an arrival (``arr_valid``) in the cycle after the ray was
  accepted at its port, always for the offered slot. The slice captures it,
  writes the record into the ray store as given in Where requests meet, marks
  the slot in use and queues the ray for the rebin pipeline, where it pushes
  ``cfg_root`` and is binned under that node.
* The slice has at most two node requests open, one per node buffer, named by
  ``nreq_buf``. The top answers each with exactly one ``nhdr_valid``, in any
  order, three cycles after ``nreq_valid`` on a hit that waits for no other
  lookup or fill, and after an L1 round trip on a miss. The broadcast of the
  node record leaves the unit's port in the same cycle as ``nhdr_valid``
  reaches the slice. The bundle's first beat leaves the slice 3 cycles after
  ``nhdr_valid`` at the earliest.
* The slice may send ``nreq_valid`` for buffer b once the last beat that
  names b has started, so ``nreq_valid`` can come one cycle before that
  beat's ``bnd_valid``. Since the top answers no sooner than three cycles
  after ``nreq_valid``, its broadcast into buffer b reaches the unit's port at
  the earliest one cycle after that beat, still strictly after it. The top
  broadcasts into the intersection unit only after it has seen
  ``nreq_valid``.
* ``nhdr_data`` carries the header laid out as in *Frauenfeld-RTU
  specification*, section Traversal rules: [23:0] child base, [27:24] child
  valid mask, [28] leaf. Bit 29, which is zero in every node record, names the
  buffer of the answer, and [31:30] are zero.
* A slice has 32 bundle tags. A tag stays taken until every beat of its
  bundle has returned a result.
* The slice gets at most one result per cycle, 8 to 24 cycles after its beat
  left the unit's port, and does not stall it.
* A beat whose result can retire its ray (a leaf node, or a ray whose stack
  holds only this node) reserves one of 33 retirement credits before it is
  issued. The retirement queue holds 32 entries plus the head register.
* The slice registers ``rq_pop``, so the head changes two cycles after a pop.
  The top pops one slice at most every third cycle. A miss has ``rq_t`` and
  ``rq_prim`` 0.
* ``rel_valid`` frees the slot. A slot is in use from its arrival until then.
* While ``hold_issue`` is 1 the slice starts no beat. The slice registers it,
  so beats already started can still appear on ``bnd_`` up to two cycles
  after it rises. Results still drain.
