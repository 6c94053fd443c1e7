R5: first clock tree and routing
================================

The stages after placement were first run from the placed databases of both
levels in an experiment folder, with one hand change at each level, to find
what the committed flow must change. All four modes were timed at once at the
slow and fast corners, so that shift paths got hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - rtu_slice
     - rtu
   * - cells after the tree / at final
     - 33,459 / 35,293
     - 28,140 / 31,603
   * - setup after the tree, slow (ps)
     - +16
     - -215
   * - setup at final, slow (ps)
     - +74.5
     - -119
   * - hold at final, fast (ps)
     - +8.1
     - -15.7
   * - core clock insertion, slow (spread)
     - 242 ps (51 ps)
     - 495 ps (46 ps)
   * - global route
     - 30.6% used, no overflow
     - 18.8% used, no overflow
   * - detailed route violations
     - 2 (306 on the committed floorplan)
     - 1 (2,600 with the committed slice LEF)

Causes found, each now fixed in the committed flow (run R6):

* One bin SRAM stood 4 nm off the M5 track grid, so the router dropped vias
  whose M4 patches touched the SRAM supply bars (299 to 306 violations).
  Macros are now placed on the track grid, and stacked stack SRAMs keep a gap.
* The slice's LEF extended its obstructions 23 nm beyond the outline, which
  shorted the top's wires to the slice pins (2,600 shorts). The obstructions
  are clipped to the outline, and the views come from the routed slice.
* The scan ports of slices 1 to 3 pass straight through the top. With a
  0.47 ns functional budget their shift-mode hold needed 300 to 480 ps of delay,
  which then broke that budget (84 setup ends at -119 ps, 21 hold ends at
  -15.7 ps). Outside shift the scan ports are static, so their functional
  budget now says so, and hold repair in shift adds the delay.
* Placement timed only the functional mode and missed the ``bist_mode`` fan-out
  of capture and BIST modes (-536 ps before repair at the tree); it now times
  all modes.

An SRAM clock pin hung straight on a leaf net gave 123 ps clock edges, because
one SRAM clock pin loads like about 40 registers, so each SRAM gets its own
buffer beside the nearest register leaf. The layout tool's buffering against
crosstalk added 9,990 buffers at the top's global route, which no limit asks
for, and is turned off.

The slice passed the sign-off command's slack check in all four modes at SS,
TT and FF (setup +85.1 ps, hold +7.4 ps at FF) on this experiment's layout;
its electrical check failed on 45 ports without a buffer, which the flow now
buffers.
