Runs
====

Each row is one run of the flow or of synthesis that decided something. Slack
is setup slack at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, in ps; before the clock tree the clocks are ideal. Hold slack
before the clock tree is not meaningful and is left out. A record of each run
follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - R1
     - rtu_slice, BINS 128
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 36,791
     - 10,368
   * - R1
     - rtu_slice, BINS 64
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 29,189
     - 9,195
   * - R2
     - rtu_slice, BINS 128, stacks north
     - placement
     - -58, -14, +23 (three seeds)
     -
     -
     -
     -
     -
     -
   * - R2
     - rtu_slice, BINS 128, stacks south
     - placement
     - +67, +88, +73 (three seeds)
     - 0
     -
     -
     -
     - 37,117
     - 10,876
   * - R3
     - rtu_slice, BINS 64
     - placement
     - +60.6
     - 0
     -
     -
     -
     - 29,915
     - 10,629
   * - R3
     - rtu
     - placement
     - +11.3
     - 0
     -
     -
     -
     - 24,407
     - 86,104
   * - R4
     - rtu_slice, stitched
     - placement
     - +59.5
     - 0
     -
     -
     -
     -
     -
   * - R4
     - rtu, stitched
     - placement
     - +93.1
     - 0
     -
     -
     -
     -
     -
   * - R5
     - rtu_slice (experiment)
     - detailed route
     - +74.5
     - 0
     - +8.1
     - none
     - 2
     - 35,293
     -
   * - R5
     - rtu (experiment)
     - detailed route
     - -119
     -
     - -15.7
     - none
     - 1
     - 31,603
     -
   * - R6
     - rtu_slice
     - detailed route, GDS
     - +32.6
     - 0
     - +7.3
     - none
     - 0
     - 35,986
     - 11,168
   * - R6
     - rtu
     - detailed route, GDS
     - +14.8
     - 0
     - +10.3
     - none
     - 0
     - 32,883
     - 87,563

   * - R9
     - rtu
     - detailed route, GDS, sign-off
     - +17.7
     - 0
     - +10.2
     - none
     - 0
     - 31,428
     -
   * - R10
     - rtu_slice
     - detailed route, GDS
     - +56.9
     - 0
     - +8.0
     - none
     - 0
     - 35,833
     - 11,061
   * - R10
     - rtu
     - detailed route, GDS
     - +9.3
     - 0
     - +23.0
     - none
     - 0
     - 34,123
     - 87,428

   * - R12
     - rtu_slice
     - detailed route, GDS, sign-off
     - +38.1
     - 0
     - +7.4
     - none
     - 0
     - 35,804
     - 11,044
   * - R12
     - rtu
     - detailed route, GDS, sign-off
     - +10.4
     - 0
     - +23.5
     - none
     - 0
     - 33,040
     - 87,317
   * - R18
     - rtu, trial 2 on R17's inputs
     - detailed route, GDS
     - +17.6
     - 0
     - +13.0
     - none
     - 0
     - 23,456
     - 86,861
   * - R18
     - rtu, trial 4 on R17's inputs
     - detailed route, GDS
     - +7.3
     - 0
     - +13.1
     - none
     - 0
     - 23,945
     - 86,915
   * - R20
     - rtu_slice
     - detailed route, GDS, sign-off
     - +63.5
     - 0
     - +8.1
     - none
     - 0
     - 33,985
     - 11,034
   * - R20
     - rtu
     - detailed route, GDS, sign-off
     - +7.3
     - 0
     - +13.1
     - none
     - 0
     - 23,945
     - 86,915
   * - R21
     - rtu_slice, trial 10
     - detailed route, GDS, sign-off
     - +80.7
     - 0
     - +10.0
     - none
     - 0
     - 32,709
     - 11,002
   * - R21
     - rtu, on trial 10
     - detailed route, GDS
     - +19.7
     - 0
     - +11.2
     - none
     - 0
     - 23,754
     - 86,884
   * - R22
     - rtu_slice
     - detailed route, GDS, sign-off
     - +80.7
     - 0
     - +10.0
     - none
     - 0
     - 32,709
     - 11,002
   * - R22
     - rtu
     - detailed route, GDS, sign-off failed (slew)
     - +6.1
     - 0
     - +10.5
     - none
     - 0
     - 24,102
     - 86,916
   * - R23
     - rtu_slice
     - detailed route, GDS, sign-off
     - +80.7
     - 0
     - +10.0
     - none
     - 0
     - 32,709
     - 11,002
   * - R23
     - rtu
     - detailed route, GDS, sign-off
     - +13.5
     - 0
     - +8.4
     - none
     - 0
     - 23,678
     - 86,881
   * - R24
     - rtu_slice
     - detailed route, GDS, sign-off
     - +80.7
     - 0
     - +10.0
     - none
     - 0
     - 32,709
     - 11,002
   * - R24
     - rtu
     - detailed route, GDS, sign-off
     - +13.5
     - 0
     - +8.4
     - none
     - 0
     - 23,678
     - 86,881

Cells count standard cells without taps and macros; area is cell and macro
area (the top counts the four slices as macros). Overflow and DRC are filled in
once a run reaches global and detailed routing.

The records, one a run:

* R1: bins per slice at the first synthesis
* R2: stack SRAMs near the south edge
* R3: first placement of both levels at 64 bins
* R4: scan chains stitched by location
* R5: first clock tree and routing
* R6: both levels routed clean from a clean build
* R7: first whole sign-off run of the slice
* R8: first whole sign-off run of the top
* R9: top sign-off with the wider mesh and the corrected stream
* R10: both levels rebuilt without loadless buffers, the top with more hold
* R11: slice sign-off on the rebuild, failing on clock slew
* R12: both levels with the clock slew target, signed off by the command
* R13: closure trials: M5 grid, chains in leaf order, hold repair at the margin
* R14: first closing run with the release bars, stopped by the command
* R15: everyday closing run, cut off by a machine stop before sign-off ended;
  it left no figures
* R16: closing run of both levels from a clean checkout; the slice signed off,
  the top failed only its check of levels; the figures of the record
* R17: release run from a clean checkout, SIGNOFF PASS at both levels with the
  release bars; release 1.0
* R18: causes of the top's hold buffers and repeaters, found on R17's
  databases, and two trials of the fixes on R17's inputs
* R19: the sign-off command's placement and power checks of the top on R18's
  trial 4, with ``--record`` (no record of its own; its lines are in R20's)
* R20: release run of release 1.1 from a clean checkout, SIGNOFF PASS at both
  levels with the release bars
* R21: causes of the slice's hold buffers and repeaters, ten slice trials, the
  top's input hold allowance by group and its clock root, and the sign-off runs
  that recorded the figures of the layout of release 1.2
* R22: release run of release 1.2 from a clean checkout, SIGNOFF PASS for the
  slice and SIGNOFF FAIL for the top on three slew pins
* R23: release run of release 1.2 from a clean checkout of ``bd6b0bb``,
  SIGNOFF PASS at both levels with the release bars; release 1.2
* R24: release run of release 1.3 from a clean checkout of ``ab7c498``,
  SIGNOFF PASS at both levels with the release bars, the layout equal to
  R23's; release 1.3
* R25: four layout trials of the mended RTL and the release run of release
  1.4 from a clean checkout of ``b82b19a``; release 1.4

``signoff.csv`` holds the main figures of both levels as the sign-off command
wrote them with ``--record``, and later runs compare their figures with it.
They come from the layout of release 1.4 (trial 4 of R25, which the release
run repeated): the slice's from its whole sign-off run, the top's from
``--only size,placement,routing,slack,constrained,exceptions,levels,power``.
