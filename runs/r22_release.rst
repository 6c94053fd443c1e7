R22: release run of release 1.2, failed at the top's slew
=========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``6cf6b38`` with an empty build folder (a new folder under
``/var/cache``). It rebuilt both levels from the RTL to GDS, ran the
project's own checks of the routed unit beside the slice's sign-off (8
cores), then the top's sign-off (14 cores), both with the release bars. The
local CI run and trials of the next change shared the machine with it, so its
times are longer than R20's:

.. code-block:: text

   signoff: slice layout passed after 7 min
   signoff: sign-off command on rtu_slice with 8 cores, log in build/signoff_logs/rtu_slice.log
   signoff: top layout passed after 17 min
   signoff: xcheck passed after 17 min
   signoff: targets passed after 17 min
   signoff: flat-timing passed after 19 min
   signoff: ir-drop passed after 24 min
   signoff: bist-sim passed after 24 min
   signoff: bist-sim-self-test passed after 24 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of rtu_slice passed after 49 min
   signoff: sign-off command on rtu with 14 cores, log in build/signoff_logs/rtu.log
   signoff: rtu: SIGNOFF FAIL rtu (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt
   signoff: sign-off of rtu FAILED after 135 min
   signoff: cell-growth passed after 136 min
   signoff: finished in 136 min
   signoff: failed: sign-off of rtu

The slice ends in SIGNOFF PASS with the release bars, 30 checks passed, the
comparison with the recorded figures among them
(``excerpts/r22_signoff_rtu_slice.txt``). The top ends in SIGNOFF FAIL on its
electrical check alone (``excerpts/r22_signoff_rtu.txt``):

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 2372 s
     fail slew/func/SS: 3 pins over; worst rebuffer7003/A 0.3585 ns (at most 0.32),
       rebuffer996/A 0.3571 ns (at most 0.32)
     (the same three pins in shift, capture and mbist)

Every own check passed in the same run: both layouts with the layout tool's
placement check in all four modes, the scan shift simulation of both routed
netlists, the four-state check, the targets check, flat timing, the IR run,
and memory BIST on the routed netlists with its self-test.
``signoff/pending`` was empty. The layout repeats the one that run R21 signed
off in part and recorded: both levels' routed netlists equal R21's byte for
byte. R21's runs of the top had left out the electrical check.

Cause
-----

The three pins are the inputs of the first repeaters on long nets out of
slices 3 and 1. The flow's own timing of the routed top, on its extracted
wires, had 311.5 ps at ``rebuffer7003/A`` and 310.0 ps at ``rebuffer996/A``,
within the 320 ps limit, so no repair touched them. Sign-off reads 358.5 and
357.1 ps there, 15% more. It is the same difference in the timing of long
nets that R21 found in the hold of the paths out of the slices, where sign-off
times the top's long trunk nets later.

Fix, after the run
------------------

The top's repairs keep 20% of each slew limit in hand, at placement, on global
routes and on extracted wires (commits ``f4e46cd`` and ``4e99fe9``); the
slice's are unchanged. The top, rebuilt with it on the same slice views at
eight threads, adds 10,356 cells in layout (R22: 10,793) with 1,885 hold
buffers (1,860), and its flow ends at +13.5 ps of setup at SS and +8.4 ps of
hold at FF. The sign-off command's electrical and slack checks on that top (``--only
electrical,slack``, with the slices of R22) passed: 25 of 25 electrical items,
and +23.7 ps of setup at SS and +11.6 ps of hold at FF, which would meet
R17's +23.5 ps of setup. No release run has been made with the fix.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R20, release 1.1
     - R22, release 1.2 run
     - source
   * - verdicts, with the release bars
     - SIGNOFF PASS, both levels
     - slice SIGNOFF PASS, top SIGNOFF FAIL (slew, 3 pins)
     - sign-off
   * - slice routed standard cells
     - 33,985
     - 32,709
     - cell-growth
   * - cells that layout adds to the slice
     - 5,922
     - 4,737
     - cell-growth
   * - slice hold buffers
     - 1,632
     - 710
     - cell-growth
   * - slice repeaters and repair buffers
     - 3,120
     - 3,013
     - cell-growth
   * - slice clock tree cells / scan link buffers
     - 599 / 459
     - 599 / 178
     - cell-growth
   * - top routed standard cells
     - 23,945
     - 24,102
     - cell-growth
   * - cells that layout adds to the top
     - 10,638
     - 10,793
     - cell-growth
   * - top hold buffers
     - 1,828
     - 1,860
     - cell-growth
   * - top repeaters and repair buffers
     - 8,372
     - 8,627
     - cell-growth
   * - top clock tree cells / scan link buffers
     - 299 / 116
     - 209 / 74
     - cell-growth
   * - unit routed standard cells
     - 159,885
     - 154,938
     - cell-growth
   * - slice setup at SS / hold at FF
     - +79.9 / +7.0 ps
     - +90.0 / +8.3 ps
     - sign-off
   * - top setup at SS / hold at FF
     - +11.1 / +5.5 ps
     - +16.3 / +8.4 ps
     - sign-off
   * - flat unit setup at SS / hold at FF
     - +7.7 / +8.1 ps
     - +13.1 / +4.9 ps
     - flat timing
   * - slice ``clk`` / ``scan_clk`` insertion, SS / FF
     - 258.4 / 151.3, 257.4 / 150.2 ps
     - 258.3 / 151.1, 257.3 / 150.0 ps
     - sign-off
   * - top ``clk`` insertion, SS / FF
     - 496.6 / 304.0 ps
     - 492.3 / 307.4 ps
     - sign-off
   * - top ``scan_clk0`` insertion, SS / FF
     - 432.7 / 267.9 ps
     - 424.9 / 269.7 ps
     - sign-off
   * - clock slew at the registers, TT, slice / top
     - 43.9 / 43.5 ps
     - 48.8 / 42.7 ps
     - sign-off
   * - shift phase 0 spread at SS, nominal / derated
     - 44.2 / 106.4 ps
     - 37.3 / 96.0 ps
     - flat timing
   * - shift phases 1 to 3 spread at SS, nominal / derated
     - 32.2 / 86.4 to 90.0 ps
     - 35.1 / 89.3 to 92.1 ps
     - flat timing
   * - shift phase 0 spread at FF, nominal / derated
     - 34.5 / 67.8 ps
     - 39.3 / 73.8 ps
     - flat timing
   * - shift phases 1 to 3 spread at FF, nominal / derated
     - 17.6 / 47.4 to 50.1 ps
     - 17.1 / 46.8 to 49.1 ps
     - flat timing
   * - power, full-bins window, slice / unit
     - 45.1 / 203.4 mW
     - 45.2 / 203.2 mW
     - sign-off
   * - leakage, top / slice / unit
     - 0.391 / 1.172 / 5.08 mW
     - 0.391 / 1.169 / 5.07 mW
     - sign-off
   * - routed wire length, slice / top
     - 379,305 / 838,087 um
     - 378,986 / 829,091 um
     - sign-off
   * - IR drop at 1.25 times peak, sum of levels, func VDD / VSS
     - 0.573% / 0.587%
     - 0.587% / 0.652%
     - IR run
   * - IR drop at 1.25 times peak, sum of levels, shift VDD / VSS
     - 0.250% / 0.278%
     - 0.229% / 0.232%
     - IR run
   * - IR drop at measured power, slice / top, VDD / VSS
     - 0.264% / 0.248%, 0.734% / 0.806%
     - 0.264% / 0.248%, 0.734% / 0.806%
     - sign-off
   * - mutants caught, all / control, slice / top
     - 29 / 20, 27 / 19
     - 29 / 20, 27 / 19
     - sign-off

The insertion delays are the mean clock arrivals that the port budgets count
from, in the sign-off command's timing of each mode at SS and FF, and the
leakage comes from its power check. What changed and why is in
``r21_slice_causes.rst``; the hold margins and allowances are derived in the
plan (Hold margins). The power moved little, since the SRAMs take 37.9 mW of
each slice's 45.2 mW.

What is open
------------

* Release 1.2 is not signed off. The slew fix above needs a release run from
  a clean checkout.
* The top's least setup slack at SS, +16.3 ps, stays under R17's +23.5 ps,
  set by the ring inputs in capture with their 10 ps hold allowance.
* The top's hold buffers (1,860) and the cells that layout adds to it
  (10,793) grew by 32 and 155 over release 1.1, for the 348 buffers that the
  paths out of the slices now take so that sign-off's hold is met there.
* The flat unit's least hold slack at FF is +4.9 ps, 0.1 ps under the plan's
  margin, at ``scan_in[131]`` into ``g_lane[1].u_lane.bnd_ray[125]``'s scan
  input in capture mode; the layout gives the scan ports no allowance.
* No hand-off was gathered from this run; release 1.1's stays the delivered
  one.
* The mutant 25 of the top (the round-robin pick among ready bins) has no
  test, since the testbench is locked for this release.
