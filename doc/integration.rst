=================
Integration notes
=================

The ray traversal unit is delivered as one hard block, ``rtu``, of about 410 x
315 um, which contains four copies of the hard partition ``rtu_slice`` and 39
SRAM macros. Each shader core of the GPU gets one. The block abuts the
intersection unit on its south edge and reaches the L1 and the shader core
through the channel along that edge. *Frauenfeld-RTU interface* gives the
behavior at each port, and *Frauenfeld-RTU specification* gives the budgets
behind the figures below.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - Group
     - Ports
     - Pins
     - Edge
     - Budget
   * - lane 0 to 3
     - ``bnd_`` and ``res_`` of the lane
     - 362 each
     - south
     - 470 ps
   * - ray in
     - ``ray_``
     - 268
     - south
     - 650 ps
   * - retirement
     - ``ret_``
     - 78
     - south
     - 650 ps
   * - node broadcast
     - ``bnd_node_``
     - 260
     - south
     - 470 ps
   * - node fill
     - ``nf_``
     - 299
     - south
     - 590 ps
   * - register ring
     - ``ring_in_``, ``ring_out_``
     - 96
     - west
     - 5 ns on ``ring_clk``, 588 ps on ``clk`` in capture
   * - strap
     - ``ring_node_id``
     - 4
     - west
     - static, bounded by 5 ns
   * - clocks
     - ``clk``, ``ring_clk``, ``scan_clk0`` to ``scan_clk3``
     - 6
     - west
     -
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - 2
     - west
     - asynchronous, bounded by 1,176 ps
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 284
     - west
     - in shift 2.0 ns on the chain's shift clock, otherwise static

A budget is the share of the period that the chip and the neighbor may use
outside the block, as input or output delay against the block's mean clock
arrival at its port registers, with a minimum of 0. The table gives the
budgets in ``func``, ``capture`` and ``mbist``. In ``shift`` every port has
2.0 ns on its phase clock, the ports of slice k's chains on ``scan_clk``\ k
and all others on ``scan_clk0``. Outside ``shift`` the scan ports are static,
because ``scan_en`` = 0 holds every scan flop on its functional input, and
they carry 100 ps on ``clk``. The ring chain's ``scan_in[140]`` and
``scan_out[140]`` carry it on ``ring_clk`` in ``func`` and ``mbist``. The
resets and the strap are bounded by a maximum delay without clock latency and
have no hold check.

The block takes ``BUFx4_ASAP7_75t_R`` as the driver of all inputs. It expects
4 fF on the outputs to the intersection unit, 20 fF on those to the L1 and the
shader core, which need a repeater within about 100 um of the pin, and 10 fF
on ring and test outputs.

South pin order
===============

The 2,353 south pins run from west to east in the order below. Within a group
the ports follow the order of the port tables in *Frauenfeld-RTU interface*,
each port with its least significant bit to the west. The pin order file of the
floorplan scripts lists all pins in this order, and the block's LEF is the
reference for the positions.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Position
     - Group
     - Pins
     - Pin index from the west
   * - 1
     - lane 0
     - 362
     - 0 to 361
   * - 2
     - lane 1
     - 362
     - 362 to 723
   * - 3
     - ray in
     - 268
     - 724 to 991
   * - 4
     - retirement
     - 78
     - 992 to 1069
   * - 5
     - node broadcast
     - 260
     - 1070 to 1329
   * - 6
     - node fill
     - 299
     - 1330 to 1628
   * - 7
     - lane 2
     - 362
     - 1629 to 1990
   * - 8
     - lane 3
     - 362
     - 1991 to 2352

Within a lane group the ``bnd_`` bits of the lane come first (valid, slot,
tag, buffer, ray) and then its ``res_`` bits (valid, slot, tag, mask, order,
hit, t, primitive ID).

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
to ``RING_STATUS`` and read it back until it reads 0 before you access them. A
ring reset alone leaves the flag as it was.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 850 MHz
     - core clock, shared with the intersection unit and the L1 port
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz
     - shift only, each phase 1.25 ns after the one before

Each clock enters on the west edge and meets a clock multiplexer inside the
block. The multiplexers are not glitch-free, so ``test_mode`` and ``scan_en``
may change only while the clocks that they switch between are stopped. Hold
``clk`` low in ``shift`` and the shift clocks low outside it, as the block's
timing assumes. The clock insertion delay of each level is in its Liberty
view. At the slow corner it is about 495 ps at the top's registers.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously
at any time. Both are synchronized inside the block. Hold each low for at
least eight cycles of its clock with the clock running.

At power-up, assert both together, together with the resets of the intersection
unit, the L1 port and the ring neighbors. Either reset may later be asserted
alone while the neighbors keep running. A core reset alone loses the rays in
the block, and the shader core must send them again. *Frauenfeld-RTU
interface*, section Resets at the ports, gives what each neighbor must do.

Scan
====

The block has 141 scan chains, each running from one input port to one output
port within one shift phase.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - ``scan_in`` and ``scan_out``
     - Partition
     - Shift clock
     - Chains
     - Flops each
   * - [32k+31:32k]
     - slice k
     - ``scan_clk``\ k
     - 32 per slice
     - 289 to 290
   * - [139:128]
     - top core
     - ``scan_clk0``
     - 12
     - 318 to 319
   * - [140]
     - top ring
     - ``scan_clk0``
     - 1
     - 99

The chains are stitched by location after placement. Each covers one sector of
its partition as seen from its ports, so its first and last flops sit next to
them, and a link longer than 10 um runs through a buffer. The eight
asynchronous flops of the reset synchronizers are on no chain. The scan flops
have only an inverting output, so a chain inverts its data at some flops. The
flow writes the order and polarity of each chain to
``build/<level>/scan_chains.tsv``, and the patterns must follow it.

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) drive each ``scan_in`` at
most 2.0 ns after the rising edge of its chain's shift clock, and sample each
``scan_out`` against the same clock. As for the functional ports, the edge is
taken at the block's mean clock arrival, which its Liberty view gives. For a
capture, set ``scan_en`` to 0 and pulse ``clk``, which then clocks every
register of the block, the ring registers included.

The block contains no lockup latch, because none of its chains joins two clock
trees or leaves its phase. If the chip joins chains, keep them within one
phase. A join from a chain of phase k to a chain of phase k+1 must go through a
lockup latch that is transparent while the phase-k clock is low
(``DLLx1_ASAP7_75t_R`` on that clock). The latch holds the old bit until 2.5 ns
after the phase-k edge, after the phase-(k+1) edge 1.25 ns later has sampled
it. No other crossing between phases is allowed, because a half-period latch
cannot cover it.

Power
=====

The block takes its supply from one bump array of 50 um pitch over its whole
area, in which VDD and VSS bumps alternate, 48 bumps in all (8 x 6, centered
on the die). Its top grid runs on M7 to M9 and the bumps land on M9, where
each 16 um bump pad must join the two 2 um straps of its own net that lie
under it. The M8 and M9 straps run in VDD and VSS pairs at 6.25 um, offset a
quarter of that pitch from the bump columns. The slices' grids stop at M6.

Static IR drop inside the block is held to 3% per rail at 1.25 times peak
power, shared as 2.5% in the top and 0.5% in the slices. The block's analysis
takes each bump as an ideal source and uses the whole 3% from the bumps
down. The package and the bumps themselves are not part of that budget, and
the chip must budget them separately. Both IR maps, for functional operation
and for shift, come with the hand-off.

Hand-off views
==============

``make handoff`` builds the views of both levels from a clean checkout. It
runs the whole flow first if the routed databases are missing.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed layout of each level, with the macros and the slices
       merged into the top
   * - LEF
     - the abstract of each level, with its pins and obstructions
   * - Liberty
     - a timing view of each level at the slow, typical and fast corners,
       each written in a session of its own
   * - netlist
     - the final Verilog netlist of each level, with the scan chains
   * - SPEF
     - the extracted parasitics of each level at each corner
   * - SDC
     - the constraints of each level in each mode (``func``, ``capture``,
       ``mbist``, ``shift``)

   * - IR maps
     - the static drop of each level in the ``func`` and ``shift`` cases at
       1.25 times peak power, per rail, with the drops of both levels and
       their sums

The views land under ``build/handoff/rtu`` and ``build/handoff/rtu_slice``,
and the IR maps under ``build/handoff/ir``.
Figures that depend on the SRAM macros rest on their typical-only timing
views and abstract layouts, and are estimates.
