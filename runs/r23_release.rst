R23: release run of release 1.2, SIGNOFF PASS at both levels
============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``bd6b0bb`` with an empty build folder (a new folder under
``/var/cache``). It rebuilt both levels from the RTL to GDS, ran the
project's own checks of the routed unit beside the slice's sign-off (8
cores), then the top's sign-off (14 cores), both with the release bars:

.. code-block:: text

   signoff: slice layout passed after 2 min
   signoff: top layout passed after 6 min
   signoff: xcheck passed after 6 min
   signoff: targets passed after 6 min
   signoff: flat-timing passed after 7 min
   signoff: ir-drop passed after 9 min
   signoff: bist-sim passed after 9 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: rtu: SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: cell-growth passed after 62 min
   signoff: finished in 62 min

The times are wall-clock minutes on this run's machine, which was faster than
that of R22; the stages are the same. Both levels end in SIGNOFF PASS with the
release bars, the comparison with the recorded figures among their checks
(``excerpts/r23_signoff_rtu_slice.txt``, ``excerpts/r23_signoff_rtu.txt``):

.. code-block:: text

   PASS  record       18 of 18 items passed        (slice)
   SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  electrical   (top, 25 items)
   PASS  record       19 of 19 items passed        (top)
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check passed in the same run (both layouts with the layout tool's
placement check in all four modes, the scan shift simulation of both routed
netlists, the four-state check, the targets check, flat timing, the IR run,
memory BIST on the routed netlists and its self-test). ``signoff/pending``
was empty. After the run, ``make handoff RUN=R23`` gathered 54 files
(HANDOFF PASS) and ``make handoff-check`` read every view back (HANDOFF CHECK
PASS), and ``make doc-images`` drew the pictures of the README from it.

What changed against R22
------------------------

Only the top: its repairs keep 20% of each slew limit in hand (commits
``f4e46cd`` and ``4e99fe9``). The slice's routed netlist is R22's, and its
figures repeat R22's. The three pins over 320 ps of R22 are within the limit,
and the top's electrical check passes all 25 items.

The recorded figures in ``signoff.csv`` are those of R21's layout; a release
run cannot record. R23's top lies within the record's 2%: cell area 3,132
against 3,167.65 um2 (1.1%), wire 833,921 against 829,091 um (0.6%), unit
power 203.22 against 203.18 mW, setup slack +23.7 against +16.3 ps (within 2%
of the period, 23.5 ps).

Before and after
----------------

Figures from R23 (sign-off, ``make flat-timing``, ``make ir-drop`` and
``make cell-growth`` in this run) against R20, release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - R20, release 1.1
     - R23, release 1.2
     - target of release 1.2
   * - verdicts, with the release bars
     - SIGNOFF PASS, both levels
     - SIGNOFF PASS, both levels
     - both PASS: met
   * - slice hold buffers
     - 1,632
     - 710
     - at most 1,200: met
   * - cells that layout adds to the slice
     - 5,922
     - 4,737
     - at most 5,000: met
   * - slice repeaters and repair buffers / clock tree / scan link buffers
     - 3,120 / 599 / 459
     - 3,013 / 599 / 178
     -
   * - slice routed standard cells
     - 33,985
     - 32,709
     -
   * - top hold buffers
     - 1,828
     - 1,885
     - no growth: missed by 57
   * - cells that layout adds to the top
     - 10,638
     - 10,356
     - no growth: met
   * - top repeaters and repair buffers / clock tree / scan link buffers
     - 8,372 / 299 / 116
     - 8,149 / 228 / 83
     -
   * - top routed standard cells
     - 23,945
     - 23,678
     -
   * - unit routed standard cells
     - 159,885
     - 154,514
     - at most 156,200: met
   * - negative slack, every mode, SS, TT and FF
     - none
     - none at either level or flat
     - none: met
   * - slice setup at SS / hold at FF
     - +79.9 / +7.0 ps
     - +90.0 / +8.3 ps
     - setup at least +79.9, hold at least 5: met
   * - top setup at SS / hold at FF
     - +11.1 / +5.5 ps
     - +23.7 / +11.6 ps
     - setup at least +23.5, hold at least 5: met
   * - flat unit setup at SS / hold at FF
     - +7.7 / +8.1 ps
     - +11.4 / +8.2 ps
     - setup at least +12.2: missed by 0.8 ps; hold met
   * - slice ``clk`` insertion, SS / FF
     - 258.4 / 151.3 ps
     - 258.3 / 151.1 ps
     - reported
   * - slice ``scan_clk`` insertion, SS / FF
     - 257.4 / 150.2 ps
     - 257.3 / 150.0 ps
     - reported
   * - top ``clk`` insertion, SS / FF
     - 496.6 / 304.0 ps
     - 468.7 / 290.9 ps
     - reported
   * - top ``scan_clk0`` insertion, SS / FF
     - 432.7 / 267.9 ps
     - 420.2 / 264.7 ps
     - reported
   * - shift phase 0 spread at SS, nominal / derated
     - 44.2 / 106.4 ps
     - 53.3 / 109.2 ps
     - derated at most 100: missed
   * - shift phases 1 to 3 spread at SS, nominal / derated
     - 32.2 / 86.4 to 90.0 ps
     - 35.1 / 89.0 to 92.6 ps
     - reported
   * - shift phase 0 spread at FF, nominal / derated
     - 34.5 / 67.8 ps
     - 37.6 / 70.6 ps
     - reported
   * - shift phases 1 to 3 spread at FF, nominal / derated
     - 17.6 / 47.4 to 50.1 ps
     - 17.1 / 46.5 to 49.5 ps
     - reported
   * - power, full-bins window, slice / unit
     - 45.1 / 203.4 mW
     - 45.2 / 203.2 mW
     - reported
   * - leakage, top / slice / unit
     - 0.391 / 1.172 / 5.08 mW
     - 0.391 / 1.169 / 5.07 mW
     - reported
   * - routed wire length, slice / top
     - 379,305 / 838,087 um
     - 378,986 / 833,921 um
     - reported
   * - clock slew at the registers, TT, slice / top
     - 43.9 / 43.5 ps
     - 48.8 / 47.5 ps
     - at most 60: met
   * - IR drop at 1.25 times peak, sum of levels, func VDD / VSS
     - 0.573% / 0.587%
     - 0.601% / 0.612%
     - at most 3%: met
   * - IR drop at 1.25 times peak, sum of levels, shift VDD / VSS
     - 0.250% / 0.278%
     - 0.226% / 0.243%
     - at most 3%: met
   * - IR drop at measured power, slice / top (sign-off, worse rail)
     - 0.264% / 0.806%
     - 0.264% / 0.806%
     - 0.4% / 2.0%: met
   * - mutants caught, slice / top
     - 29 of 30 / 27 of 30
     - 29 of 30 / 27 of 30
     - at least 26: met

Unit routed cells are four slices and the top: 4 x 32,709 + 23,678.
Insertion delays are the sign-off command's reference arrivals
(``timing/MODE/CORNER/sta.tsv`` of each level); spreads come from
``excerpts/r23_flat_timing.txt``.

Targets missed
--------------

* Top hold buffers, 1,885 against 1,828 (R22: 1,860). The top rebuilt with
  the slew margin has 25 more than R22's; which ends took them was not
  compared in this run. The attempts of R21 and R22 are in their
  records; the cells that layout adds to the top fell below R20's all the
  same.
* Flat setup at SS, +11.4 ps against +12.2 ps. The path is the top's own
  worst, ``ring_in_addr[2]`` to ``u_ring_node.ring_out_op[1]`` in capture,
  with the ring inputs' half-period budget. Flat timing puts the capture
  register's clock 11.8 ps and the reference register's 4.2 ps earlier than
  the top's sign-off does (436.2 against 448.0 ps, 498.4 against 502.6 ps),
  which costs 7.6 ps. The cause of that clock difference was not traced in
  this run.
* Phase 0's derated shift spread at SS, 109.2 ps against 100 (R20: 106.4;
  R22, without the slew margin: 96.0). The top's shift registers now arrive
  over 47.2 ps at SS in the flow's own timing (400.6 to 447.8 ps), and the 5%
  derates on arrivals near 420 ps add about 56 ps. The attempts were R20's
  tree, the multiplexer-rooted tree of R21 (slices 88 ps late) and R22's
  layout, whose 96.0 ps is the best figure; its top failed sign-off's slew
  check. The nominal spread, 53.3 ps, is within the 100 ps limit.
