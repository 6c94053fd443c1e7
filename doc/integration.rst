=================
Integration notes
=================

The ray traversal unit is delivered as one hard block, ``rtu``, of 415.584 x
319.680 um, which contains four copies of the hard partition ``rtu_slice``
and 39 SRAM macros. Each shader core of the GPU gets one. The block abuts the
intersection unit on its south edge and reaches the L1 and the shader core
through the channel along that edge. *Frauenfeld-RTU interface* gives the
behavior at each port, and *Frauenfeld-RTU specification* gives the budgets
behind the figures below.

Figures that a layout run measured are collected in one table, under Figures
of run R25. All other numbers are properties of the design and its
constraints.

Placement and pins
==================

Place the block unrotated (R0), so that its south pins meet the intersection
unit in their order. Every signal pin is on the south or the west edge, and
the north and east edges carry none. The LEF is the reference for every pin
position.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 10 10 24

   * - Group
     - Ports
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - lane 0 to 3
     - ``bnd_`` and ``res_`` of the lane
     - 362 each
     - south
     - M5, M7
     - see South pin order
   * - ray in
     - ``ray_``
     - 268
     - south
     - M5, M7
     - x 128.7 to 175.4
   * - retirement
     - ``ret_``
     - 78
     - south
     - M5, M7
     - x 175.6 to 189.1
   * - node broadcast
     - ``bnd_node_``
     - 260
     - south
     - M5, M7
     - x 189.2 to 234.6
   * - node fill
     - ``nf_``
     - 299
     - south
     - M5, M7
     - x 234.7 to 286.9
   * - core clock and test, lower strip
     - ``clk``, ``scan_clk0``, ``scan_clk2``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out`` [31:0], [95:64] and
       [140:128]
     - 160
     - west
     - M4, M6
     - y 2.1 to 29.3
   * - ring and test, upper strip
     - ``ring_clk``, ``ring_rst_n``, ``scan_clk1``, ``scan_clk3``,
       ``ring_in_``, ``ring_out_``, ``ring_node_id``, ``scan_in`` and
       ``scan_out`` [63:32] and [127:96]
     - 232
     - west
     - M4, M6
     - y 299.2 to 317.6

The 2,745 signal pins sit on the edge itself. Neighboring pins alternate
between their two layers, starting with M5 at the west end of the south edge
and with M4 at the south end of each west strip. The south pins stand about
0.175 um apart, so the chip must reach them on M5 and M7 from outside the
block. The west strips lie below and above the west slices, because the
channel between those slices has no rows.

The LEF obstructs M1 to M9 over the whole outline, so the chip routes no
signal over the block. The block's supply pins in the LEF are only the short
pieces where its straps meet the west and east edges (M1, M2, M6 and M8). The
M9 straps on which the bumps land are in the GDS alone (see Power). The rows
of the block end one row height (0.27 um) inside its north and south edges,
so no cell shape reaches past the outline.

South pin order
---------------

The 2,353 south pins run from west to east in the intersection unit's order:
lane 0, lane 1, ray in, retirement, node broadcast, node fill, lane 2, lane
3. Within a group the ports follow the order of the port tables in
*Frauenfeld-RTU interface*, each port with its least significant bit to the
west. Within a lane group the ``bnd_`` bits of the lane come first (valid,
slot, tag, buffer, ray) and then its ``res_`` bits (valid, slot, tag, mask,
order, hit, t, primitive ID). The order is written once, in the floorplan's
pin order file (``flow/rtu/south_order.txt``), which pin placement reads. If
the intersection unit changes its order, that file changes and the block is
laid out again.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 22 34

   * - Position
     - Group
     - Pins
     - Pin index from the west
     - x (um)
   * - 1
     - lane 0
     - 362
     - 0 to 361
     - 2.1 to 65.2
   * - 2
     - lane 1
     - 362
     - 362 to 723
     - 65.4 to 128.5
   * - 3
     - ray in
     - 268
     - 724 to 991
     - 128.7 to 175.4
   * - 4
     - retirement
     - 78
     - 992 to 1069
     - 175.6 to 189.1
   * - 5
     - node broadcast
     - 260
     - 1070 to 1329
     - 189.2 to 234.6
   * - 6
     - node fill
     - 299
     - 1330 to 1628
     - 234.7 to 286.9
   * - 7
     - lane 2
     - 362
     - 1629 to 1990
     - 287.1 to 350.2
   * - 8
     - lane 3
     - 362
     - 1991 to 2352
     - 350.4 to 413.5

Drivers and loads
-----------------

The block's timing assumes ``BUFx4_ASAP7_75t_R`` as the driver of every input,
the clocks included. It expects 4 fF on the outputs to the intersection unit,
20 fF on those to the L1 and the shader core, which need a repeater within
about 100 um of the pin, and 10 fF on the ring and scan outputs. Every port
has a ``BUFx4`` buffer inside the block next to its pin.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 850 MHz
     - core clock, shared with the intersection unit and the L1 port
   * - ``ring_clk``
     - 100 MHz
     - register ring, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz
     - shift only, rising at 0, 1.25, 2.5 and 3.75 ns of their 5 ns period

Each clock enters on the west edge and meets a clock multiplexer inside the
block. There are six.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Multiplexer
     - Functional input
     - Test input
     - Test input taken when
   * - top core
     - ``clk``
     - ``scan_clk0``
     - ``test_mode`` and ``scan_en`` are both 1
   * - top ring
     - ``ring_clk``
     - the top core tree
     - ``test_mode`` is 1
   * - slice k (one each)
     - ``clk``
     - ``scan_clk``\ k
     - ``test_mode`` and ``scan_en`` are both 1

In shift every register therefore runs on its phase clock, in capture every
register runs on ``clk``, the ring registers included, and otherwise the ring
runs on ``ring_clk``. The kit has no multiplexer cell, so each multiplexer is
an ``AO22x2_ASAP7_75t_R`` with an inverter on its select, and none of them is
glitch-free. Change ``test_mode`` and ``scan_en`` only while the clocks that
they switch between are stopped. Hold ``clk`` low in shift and the shift
clocks low outside it, because the block's timing assumes it and each clock
still reaches the slices' multiplexers.

Register banks of eight or more bits are gated by ``ICGx1_ASAP7_75t_R`` clock
gates whose test enable is ``scan_en``, so every gate is open in shift. The
clock insertion delay of the block is carried in its Liberty view. The shift
clocks' arrivals at the scan flops are in Figures of run R25.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, may be asserted asynchronously at any time and are synchronized
inside the block. Hold each low for at least eight cycles of its clock with
the clock running. The synchronized reset reaches the logic on the second
clock edge after assertion and ends on the fourth edge after release.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What happens and what the neighbors must do
   * - both together
     - Clears everything, the drain counters and the AR handshake included,
       and ``nf_arvalid`` is 0. This is the power-up reset. Assert it
       together with the resets of the intersection unit, the L1 port and the
       ring neighbors. Afterwards ``RING_STATUS.CORE_RESET`` reads 1. Any
       overlap of the two resets, however short, is a power-up reset and
       needs the neighbors' reset, and the two must then stay low together
       for at least eight cycles of ``clk``. Otherwise keep the end of one
       reset at least one ring cycle away from the start of the other.
   * - ``rst_n`` alone
     - Clears the slices, the node cache and the core registers, and loses
       the rays in the block, which the shader core must send again. The ring
       keeps forwarding and sets ``RING_STATUS.CORE_RESET``. A pending AR
       stays on the port until it is taken. The intersection unit and the L1
       keep running and return every result and R beat that they owe, which
       the block takes and drops, during the reset or after it, before it
       issues again.
   * - ``ring_rst_n`` alone
     - Clears the ring node. Packets that arrive during it are dropped, and
       an access that was open gets no response, so the ring master treats it
       as lost. Traversal and the core registers are not affected.

*Frauenfeld-RTU interface*, section Resets at the ports, gives the state of
each output through a core reset.

Port budgets
============

A budget is the share of the period that the chip and the neighbor may use
outside the block, given as input or output delay against the block's mean
clock arrival at its registers, with a minimum delay of 0. The block keeps
the rest of the period, less 35 ps of setup uncertainty, for a short wire and
its port register. Budgets are on ``clk`` unless the table names another
clock.

.. list-table::
   :header-rows: 1
   :widths: 24 17 13 22 24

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

Outside shift the scan ports are static, because ``scan_en`` = 0 holds every
scan flop on its functional input. In capture the ring registers run on
``clk``, so the ring ports get half its period. ``rst_n`` and ``ring_rst_n``
are bounded by 1,176 ps and ``ring_node_id`` by 5 ns, without clock latency
and without a hold check.

Power
=====

The block takes its supply from one bump array of 50 um pitch over its whole
area, in which VDD and VSS bumps alternate as a checkerboard. It has 8 columns
and 6 rows, 24 bumps on each rail. The bump in column c and row r (both from
0 at the south-west) is centered at x = 32.792 + 50c um and y = 34.84 + 50r
um, and is a VDD bump when c + r is even, so the south-west bump is VDD. Each
16 um pad lands on M9 and must join the two 2 um M9 straps of its own net that
lie under it, at x - 4.6875 and x + 1.5625 um under a VDD bump and at x -
1.5625 and x + 4.6875 um under a VSS bump.

The top's grid runs M8 (horizontal) and M9 (vertical) straps in VDD and VSS
pairs at 6.25 um, M7 straps of 0.544 um at 5.4 um down to the slices' M6
supply pins, and its own M5 and M6 grid over the cell rows. The slices' grids
stop at M6. The supply is 0.7 V nominal.

Static IR drop inside the block is held to 3% per rail at 1.25 times peak
power, shared as 2.5% in the top and 0.5% in the slices, because a slice
cell's current flows through both grids. At the measured power these shares
become 2.0% and 0.4%. The analysis takes each bump as an ideal source, so the
package and the bumps are outside that 3% and the chip must budget them
separately. The peak is the coherent workload's window in which the bins are
full. The IR maps of both cases, functional operation (``func``) and shift,
come with the hand-off for each level and rail, and the drops and the power
are in Figures of run R25.

The maps below show the worse rail of each case at 1.25 times peak power,
written by ``make ir-drop`` on run R25 (top on the left, slice on the right).

.. image:: images/ir_rtu_func_VSS.png
   :width: 45%
.. image:: images/ir_rtu_slice_func_VDD.png
   :width: 45%

.. image:: images/ir_rtu_shift_VSS.png
   :width: 45%
.. image:: images/ir_rtu_slice_shift_VDD.png
   :width: 45%

Node fill tie-offs
==================

The AXI4 read port has no burst fields, because each read is one beat of 32
bytes. Tie them at the L1's side as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Value
     - Meaning
   * - ARLEN
     - 0
     - one beat
   * - ARSIZE
     - 3'b101
     - 32 bytes
   * - ARBURST
     - 2'b01
     - INCR
   * - ARLOCK, ARQOS, ARREGION
     - 0
     - normal access
   * - ARCACHE, ARPROT
     - the L1's values for read-only data
     -

The L1 must return RLAST = 1 on each beat and RID equal to the read's ARID.
Up to four reads are outstanding, one per ARID.

Register ring
=============

Tie ``ring_node_id`` to a constant that no other node on the same ring uses.
The block takes a request whose address bits 11:8 equal it, and forwards
all other packets after one register stage, so each block adds one
``ring_clk`` cycle to the ring's loop. The strap must not change while the
ring runs.

After power-up, and after every core reset, ``RING_STATUS.CORE_RESET`` reads
1 and the block answers accesses to its core registers with an error. Write 1
to ``RING_STATUS`` (word 0x80) and read it back until it reads 0 before you
access them. A ring reset alone leaves the flag as it was.

Test modes
==========

The block has four modes, which its constraints time one at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 12 11 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``BIST_CTRL.MODE``
     - Clocks running
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` and ``ring_clk``, the memory wrappers on the BIST engines
   * - ``shift``
     - 1
     - 1
     - not held
     - ``scan_clk0`` to ``scan_clk3``, ``clk`` held low
   * - ``capture``
     - 1
     - 0
     - not held
     - ``clk`` alone, for every register

``test_mode`` = 0 with ``scan_en`` = 1 is not a mode. To enter a mode, stop
the clocks that are running, set ``test_mode`` and ``scan_en``, and start the
clocks of the new mode. Enter ``mbist`` from ``func`` through the ring, as
given under Memory BIST, with no change at the pins.

Scan chains
-----------

The block has 141 scan chains, each running from one ``scan_in`` bit to the
``scan_out`` bit of the same index within one shift phase.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 14 30

   * - ``scan_in`` and ``scan_out``
     - Partition
     - Shift clock
     - Chains
     - Pins
   * - [32k+31:32k]
     - slice k
     - ``scan_clk``\ k
     - 32 per slice
     - lower strip for slices 0 and 2, upper for 1 and 3
   * - [139:128]
     - top core
     - ``scan_clk0``
     - 12
     - lower strip
   * - [140]
     - top ring
     - ``scan_clk0``
     - 1
     - lower strip

Every register of the block is on a chain, except the eight asynchronous flops
of the four reset synchronizers, which the patterns cannot load. The chain
lengths are in Figures of run R25. The scan flops have only an inverting
output, so a chain inverts its data at some flops. The chain file of each
level in the hand-off gives the order and polarity of every chain, one line a
chain position (chain, position, instance, and whether the bit there is the
one shifted in or its inverse), and the patterns must follow the files of the
delivered run. The top's file holds chains 128 to 140, and the slice's file
holds the 32 chains that each slice k carries as chains 32k to 32k+31 of the
block.

To shift, drive each ``scan_in`` at most 2.0 ns after the rising edge of its
chain's shift clock, and sample each ``scan_out`` in the last 2.0 ns before
the next rising edge of the same clock. The edge is taken at the block's
mean clock arrival, which its Liberty view gives. A capture pulses ``clk``
once with ``scan_en`` = 0 and ``test_mode`` = 1.

The block contains no lockup latch, because none of its chains joins two
clock trees or leaves its phase. If the chip joins chains, keep them within
one phase. A join from a chain of phase k to a chain of phase k+1 must go
through a lockup latch that is transparent while the phase-k clock is low
(``DLLx1_ASAP7_75t_R`` on that clock). The latch holds the old bit until 2.5
ns after the phase-k edge, after the phase-(k+1) edge 1.25 ns later has
sampled it. No other crossing between phases is allowed, because a
half-period latch cannot cover it.

Memory BIST
-----------

Five March C- engines, one in each slice and one in the top, test all 39
macros together, both ports of the two-port ones. You run them through the
register ring, whose requests carry ``ring_node_id`` in address bits 11:8 and
the register's word in bits 7:0.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Step
     - Access
     - Purpose
   * - 1
     - write 1 to ``RING_STATUS`` (0x80), read it until it is 0
     - clear the flag that a reset left, as under Register ring
   * - 2
     - read ``RAYS_IN`` (0x0A) and ``RAYS_OUT`` (0x0B) until they are equal
     - make sure the block holds no ray. The shader core must offer none
       from here on
   * - 3
     - write 0x3 to ``BIST_CTRL`` (0x06)
     - set ``MODE`` and ``START`` together, which starts all five engines
   * - 4
     - read ``BIST_STATUS`` (0x07) until bit 0 (``DONE``) is 1
     - a run takes 2,561 cycles of ``clk``, about 3.0 us or 300 ring cycles
   * - 5
     - read ``BIST_FAIL_LO`` (0x08) and ``BIST_FAIL_HI`` (0x09)
     - one fail bit per macro, below. ``BIST_STATUS`` bit 1 is their OR
   * - 6
     - write 0 to ``BIST_CTRL``
     - leave ``MODE``, back to functional operation

``DONE`` is the AND of the five engines' done bits, each of which is set at
the end of its run and stays set until the next start. One ``DONE`` therefore
covers every macro, and a macro's result is its fail bit alone. The fail
bits are sticky and are cleared by the start of a run and by a core reset. A run
destroys the contents of all macros, and at its end the node cache and the
slices' directories are invalidated.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Fail bit
     - Macro
     - Instance
   * - 9k, 9k+1
     - slice k ray records 0, 1
     - ``u_slice<k>/ray[0].u_ram.u_macro``, ``ray[1]``
   * - 9k+2 to 9k+5
     - slice k stack 0 to 3
     - ``u_slice<k>/stack[0].u_ram.u_macro`` to ``stack[3]``
   * - 9k+6
     - slice k bin directory
     - ``u_slice<k>/u_directory.u_macro``
   * - 9k+7, 9k+8
     - slice k bins, slots 0 to 7 and 8 to 15
     - ``u_slice<k>/u_bins_low.u_macro``, ``u_bins_high``
   * - 36, 37
     - node data way 0, way 1
     - ``u_node_cache.g_way[0].u_data.u_macro``, ``g_way[1]``
   * - 38
     - node tags
     - ``u_node_cache.u_tags.u_macro``

Hand-off views
==============

Run ``make signoff`` first, then ``make handoff RUN=<run>`` with the run's
name from the table of runs. ``make handoff`` takes the views of that build as
they are and never rebuilds one, so the hand-off holds what sign-off saw. It
makes only views that are missing, and it refuses a view that is older than
the layout stage it comes from and names the make command that writes it
again. The views land under ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Files in ``rtu/`` and ``rtu_slice/``
     - Content
   * - GDS
     - ``<level>.gds``
     - the routed layout, with the standard cells merged and the slices in
       the top's
   * - LEF
     - ``<level>.lef``
     - outline, pins and obstructions
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the timing view at SS, TT and FF, each written in a session of its own
       from the constraints of all modes at once
   * - netlist
     - ``<level>.v``
     - the routed Verilog netlist, with the scan chains
   * - chain file
     - ``<level>_scan_chains.tsv``
     - order and polarity of every scan chain
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the extracted parasitics of each corner
   * - SDC
     - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - the constraints of each mode, with the files that they source
   * - IR maps
     - ``ir/ir_<level>_<case>_<rail>.png``, ``ir/ir_drop.txt``
     - the static drop of each level in ``func`` and ``shift`` at 1.25 times
       peak power, per rail, and the table of drops and their sums

``MANIFEST`` lists every file with its sha256, its size, the build file it was
taken from and a note. It names the run, the git commit of the checkout that
gathered the views and whether that checkout was clean. The SDC files come
from that checkout. The Liberty views at SS and FF of both levels are marked
as estimates, and the slow and fast SPEF as equal to the typical one. The SDC,
Liberty, LEF, Verilog and chain files start with a comment that names the run
and the commit. The GDS, SPEF and IR files are unchanged and rely on the
manifest.

``make handoff-check`` reads the hand-off back with other tools than the flow
and writes ``build/handoff_check/report.txt``, which lists what it read and
what it did not. It checks every file against the manifest, opens each GDS in
KLayout and counts its top cell and macros, reads each LEF and Liberty view in
OpenROAD and matches their pins with the netlist's ports, traces each chain
file through the scan flops of its netlist, and times each level's netlist
with its slow SPEF in every mode at SS in OpenSTA, with the slice's slow
Liberty at the top. It fails on a missing or changed file, an unreadable
view, a pin or chain mismatch or a negative slack. ``make
handoff-check-self-test`` feeds it damaged copies, each of which must fail,
and ``make handoff-self-test`` does the same for ``make handoff`` with a stale
or missing view and a run without a name.

Figures of run R25
==================

The figures below come from run R25, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``b82b19a`` (release
1.4): its layout, the sign-off command's runs of both levels, the project's
own checks on the same layout and the read-back of the hand-off that ``make
handoff RUN=R25`` gathered from its build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice
     - Top or unit
     - Source
   * - setup / hold slack, all modes at SS, TT and FF
     - +93.0 / +7.5 ps
     - top +32.5 / +5.2 ps
     - sign-off
   * - setup at SS / hold at FF, unit flat, all modes
     -
     - +31.6 / +3.7 ps
     - ``make flat-timing``
   * - clock insertion, mean register arrival, SS / FF
     - ``clk`` 293.1 / 167.0 ps, ``scan_clk`` 292.1 / 165.9 ps
     - top ``clk`` 479.7 / 307.1 ps, ``scan_clk0`` 441.5 / 278.9 ps
     - sign-off
   * - setup / hold at SS, worst mode, hand-off views
     - +81.8 / +23.8 ps
     - top +31.8 / +48.2 ps
     - ``make handoff-check``
   * - unconstrained endpoints, ``func`` / ``shift``, hand-off views
     - 0 / 13,186
     - top 0 / 6,184
     - ``make handoff-check``
   * - shift clock arrival at the scan flops, SS
     - phases 1 to 3 between 372 and 441 ps, 47.8 ps spread each
     - phase 0 (top and slice 0) 389 to 479 ps, 89.7 ps spread
     - ``make flat-timing``
   * - shift clock spread with the 5% derates on each arrival, SS
     - phases 1 to 3 105.0 to 108.4 ps
     - phase 0 150.4 ps
     - ``make flat-timing``
   * - shift clock spread at FF, nominal / derated
     - phases 1 to 3 29.2 ps / 60.0 to 62.8 ps
     - phase 0 75.0 / 109.2 ps
     - ``make flat-timing``
   * - scan chains
     - 32 of 308 to 309 flops, 9,863 flops
     - top core 12 of 321 to 322, ring 1 of 101, 3,963 flops
     - ``scan_chains.tsv``
   * - standard cells after routing
     - 34,058
     - top 24,069, unit 160,301
     - ``make targets``
   * - routed wire length
     - 346,186 um
     - top 834,546 um
     - sign-off
   * - power over the full-bins window
     - 45.1 mW, 37.9 mW of it in the SRAMs
     - unit 203.0 mW
     - sign-off
   * - power of the IR run at 1.25 times peak, ``func`` / ``shift``
     - 20.6 / 10.8 mW
     - top 101.3 / 51.3 mW
     - ``make ir-drop``
   * - IR drop at 1.25 times peak, ``func``, VDD / VSS
     - 0.186% / 0.167% (share 0.5%)
     - top 0.427% / 0.449%, sum 0.613% / 0.616%
     - ``make ir-drop``
   * - IR drop at 1.25 times peak, ``shift``, VDD / VSS
     - 0.063% / 0.060%
     - top 0.180% / 0.174%, sum 0.243% / 0.234%
     - ``make ir-drop``
   * - IR drop at measured power, VDD / VSS
     - 0.264% / 0.248% (limit 0.4%)
     - top 0.733% / 0.805% (limit 2.0%)
     - sign-off
   * - DRC, LVS
     - pass
     - pass
     - sign-off

The two power figures differ in the SRAMs. Sign-off takes them from their
Liberty views and the specification's figures, 37.9 mW in a slice, and the IR
run adds the specification's 9.1 mW per slice and 7.5 mW in the top to the
cells' own power. Both are estimates, and sign-off's is the larger, so budget
the chip's supply with it.

The top's shift registers stand about 40 ps ahead of its functional ones at
SS (``scan_clk0`` at 441.5 ps against ``clk`` at 479.7 ps), because the core clock passes its root buffer
before the clock multiplexer and the shift clock does not, and a buffer at
slice 0's ``scan_clk`` pin keeps that slice's shift registers within phase
0's spread. The block's Liberty views carry both latencies, so a chip that
times the block through them needs no change.

Hold at the functional inputs (``res_``, ``nf_``, ``ray_valid``,
``ray_data``, ``ret_ready``) was repaired for data that may change up to
20 ps before the minimum input delay of 0 that the constraints give, and at
``ring_in_`` up to 10 ps before it. The layout of the top also times the
slices' outputs for hold with their delays 8% earlier, as sign-off times the
top's long nets out of them, and its repairs keep 20% of each slew limit in
hand. Sign-off reads the constraints without these allowances (plan, Hold
margins); the flow's own extracted timing of run R25 ends at +12.0 ps of hold
at FF with them.

Known limits
============

- The SRAMs have one typical Liberty view and no layout. Timing through them
  carries a 10% derate, so the Liberty views at SS and FF of both levels are
  estimates, and so are the SRAMs' power and area. Their cells in the GDS are
  empty, so a chip-level DRC or LVS run has no layout for them.
- The layout flow extracts with the kit's one set of RC rules, so the slow,
  typical and fast SPEF files hold the same parasitics.
- The LEF gives the supply pins only where the straps meet the outline. Place
  the bumps from the rule under Power, not from the LEF.
- The SDC files source the sign-off command's SDC helper, which places each
  port budget at the mean clock arrival of the routed registers. A tool that
  reads them needs that helper and the block's parasitics. At chip level,
  time the block through its Liberty view.
- Time the top in each mode with the slice's view of that mode
  (``rtu_slice_MODE_CORNER.lib``). The view of all modes has arcs on
  ``clk``, ``scan_clk`` and ``bist_mode``, which each mode holds in part, and
  a timer then counts every slice input as unconstrained.
- In ``shift`` mode OpenSTA carries only the falling edge of ``scan_clk0``
  to the top's flops, as it does behind a clock gate whose enable a mode
  holds at 1, so it leaves the top's scan flops and the slice inputs that
  they drive untimed. The sign-off command and the layout tool time them.
- The read-back times with the kit's Liberty files as they are, so its SS
  slacks differ from sign-off's by some picoseconds (compare the two rows in
  Figures of run R25).
- The flat timing judges the nominal spread of each shift clock's arrival
  against the 100 ps that the specification allows. With the 5% derates on
  each arrival added, every phase spreads past it at SS (phase 0 150.4 ps,
  phases 1 to 3 up to 108.4 ps in run R25).
