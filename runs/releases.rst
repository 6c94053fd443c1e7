Releases
========

Each release is one commit whose clean checkout, with an empty build folder,
gave SIGNOFF PASS at both levels in one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` run, with every own check passing. Every release
still builds from its commit. The record of each release run holds its
figures against the release before.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - release
     - commit
     - run
     - what changed
   * - 1.4
     - ``b82b19a``
     - R25
     - The bin directory judges an entry live by its bin's place, the ring
       node drops packets in its reset and ends an access with an error only
       on the core's refusal; the slice keeps its frozen outline; the
       floorplan check runs on the top and CI proves the placed slice netlist
       (``r25_release.rst``).
   * - 1.3
     - ``ab7c498``
     - R24
     - Tests only, with the RTL and the layout flow of release 1.2: checks
       for the mutants that the bench left alive, for each reset and the
       first access after it, and the trace of one flat timing correlation
       (``r24_release.rst``).
   * - 1.2
     - ``bd6b0bb``
     - R23
     - The slice's hold repaired at its causes, the top's inputs and the
       slices' outputs timed for hold as the flat unit and sign-off time them,
       and 20% of each slew limit kept in hand in the top's repairs
       (``r21_slice_causes.rst``, ``r22_release.rst``, ``r23_release.rst``).
   * - 1.1
     - ``c2f4cc6``
     - R20
     - The top's hold buffers and repeaters recovered at their causes
       (``r18_hold_causes.rst``, ``r20_release.rst``).
   * - 1.0
     - ``5e455e1``
     - R17
     - First signed-off release (``r16_closing_run.rst``,
       ``r17_release.rst``).

Release 1.2
-----------

The slice's stages keep the delay cells for hold repair, repair hold only at
the ends that miss the plan's margins and only up to them, estimate from the
extraction rules after the clock tree, aim the last repair's setup at release
1.1's slack, and buffer only scan links longer than 20 um. The top gives its
ring inputs 10 ps of hold allowance instead of 20 ps, keeps 20 ps at its other
functional inputs, times the slices' outputs 8% earlier for hold, as sign-off
times them (*Frauenfeld-RTU specification*, section Hold margins), and keeps
20% of each slew limit in hand in its repairs, since sign-off read three long
nets' slew 15% over the flow's in run R22.

Its own targets against release 1.1 (run R23 against R20):

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - target of release 1.2
     - aim
     - R23
     - R20
   * - slice hold buffers
     - at most 1,200
     - 710
     - 1,632
   * - cells that layout adds to the slice
     - at most 5,000
     - 4,737
     - 5,922
   * - top hold buffers
     - no growth
     - 1,885, missed by 57
     - 1,828
   * - cells that layout adds to the top
     - no growth
     - 10,356
     - 10,638
   * - unit routed standard cells
     - at most 156,200
     - 154,514
     - 159,885
   * - negative slack, every mode, SS, TT and FF
     - none at either level or flat
     - none
     - none
   * - least hold slack at FF
     - at least the plan's 5 ps
     - slice +8.3, top +11.6, flat +8.2 ps
     - +7.0, +5.5, +8.1 ps
   * - least setup slack at SS
     - slice +79.9, top +23.5, flat +12.2 ps
     - +90.0, +23.7, +11.4 ps, flat missed by 0.8 ps
     - +79.9, +11.1, +7.7 ps
   * - derated spread of shift phase 0 at SS
     - at most 100 ps
     - 109.2 ps, missed (R22: 96.0 ps)
     - 106.4 ps
   * - clock insertion at SS / FF, top ``clk``
     - reported
     - 468.7 / 290.9 ps
     - 496.6 / 304.0 ps
   * - clock insertion at SS / FF, top ``scan_clk0``
     - reported
     - 420.2 / 264.7 ps
     - 432.7 / 267.9 ps
   * - leakage, top / slice / unit
     - reported
     - 0.391 / 1.169 / 5.07 mW
     - 0.391 / 1.172 / 5.08 mW
   * - routed wire length, slice / top
     - reported
     - 378,986 / 833,921 um
     - 379,305 / 838,087 um

The cell counts are standard cells on one basis: the synthesized netlist
without its macros, and the routed netlist without taps and fillers. Layout
adds to the slice 710 hold buffers (R20: 1,632), 3,013 repeaters and repair
buffers (3,120), 599 clock tree cells (599) and 178 scan link buffers (459),
and to the top 1,885 hold buffers (1,828), 8,149 repeaters and repair buffers
(8,372), 228 clock tree cells (299) and 83 scan link buffers (116).
``excerpts/r23_cell_growth.txt`` splits them by class, step, end and net
group.

Release 1.1
-----------

Release 1.1 recovered the top's hold buffers and repeaters at their causes.
Every stage of the top estimates wires from the extraction rules, delay cells
are kept for hold repair, hold is repaired only at the ends that miss the
plan's margins, and the top's functional inputs carry a 20 ps hold allowance
in the layout stages.

Release 1.0
-----------

Release 1.0 was the first run that signed off at both levels, after the top's
sign-off was made to start only once the slice's had passed.
