R20: release run of release 1.1
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``c2f4cc6`` with an empty build folder (a new folder under
``/var/cache``). It rebuilt both levels from the RTL to GDS, ran the
project's own checks of the routed unit beside the slice's sign-off (8
cores), then the top's sign-off (14 cores), both with the release bars, and
the cell-growth record. It ran for 110 minutes:

.. code-block:: text

   signoff: slice layout passed after 4 min
   signoff: sign-off command on rtu_slice with 8 cores, log in build/signoff_logs/rtu_slice.log
   signoff: top layout passed after 10 min
   signoff: xcheck passed after 11 min
   signoff: targets passed after 11 min
   signoff: flat-timing passed after 12 min
   signoff: ir-drop passed after 16 min
   signoff: bist-sim passed after 16 min
   signoff: bist-sim-self-test passed after 17 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of rtu_slice passed after 38 min
   signoff: sign-off command on rtu with 14 cores, log in build/signoff_logs/rtu.log
   signoff: rtu: SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: sign-off of rtu passed after 109 min
   signoff: cell-growth passed after 110 min
   signoff: finished in 110 min

Both levels end in SIGNOFF PASS with the release bars: ``rtu_slice`` with 30
checks passed and ``rtu`` with 31, its check of levels and its comparison
with the recorded figures among them (``excerpts/r20_signoff_rtu_slice.txt``
and ``excerpts/r20_signoff_rtu.txt``). The project's own checks passed in the
same run: both layouts with the layout tool's placement check in all four
modes, the scan shift simulation of both routed netlists, the four-state
check, the targets check, flat timing, the IR run, memory BIST on the routed
netlists with its self-test, and the cell-growth record
(``excerpts/r20_cell_growth.txt``). ``signoff/pending`` was empty.

The top's worst paths at sign-off:

.. code-block:: text

   rtu, worst setup at SS, capture mode: +11.1 ps
     from ring_in_addr[10] to u_ring_node.ring_out_data[2]$_DFF_P_/D
     launch clock latency 530.3, input delay 588.0, data path 454.2,
     capture clock latency 463.1, uncertainty -35.0, library setup time -20.6 (ps)
   rtu, worst hold at FF, func mode: +5.5 ps
     from u_retire.head[36]$_DFF_P_ to u_dealer.arr_ray[249]$_DFF_P_/SI
     launch clock latency 283.9, data path 59.4, capture clock latency 336.8,
     uncertainty +10.0, pessimism -17.7, library hold time +8.8 (ps)

The worst hold end is a scan link from ``u_retire`` into ``u_dealer``, whose
capture clock arrives 52.9 ps after its launch clock at FF.

``make handoff RUN=R20`` gathered the 54 hand-off views from this build, and
``make handoff-check`` read every one back and passed
(``excerpts/r20_handoff_manifest.txt``, ``excerpts/r20_handoff_check.txt``).
A clean checkout of the same commit passed ``.ci/run`` in 762 s.

The layout repeats the inputs of the sign-off record: the slice's extracted
parasitics equal those of release 1.0 (run R17) byte for byte, and the top equals trial 4 of run R18
cell for cell (23,945 routed standard cells, flow slack +7.3 ps setup at SS
and +13.1 ps hold at FF), on which run R19 renewed the top's recorded cell
area (3,166.3 um2) and power (203.41 mW) with ``--only
levels,placement,power --record``.

Recorded figures
----------------

The release run compares its figures with ``signoff.csv`` and cannot record
them. The top's setup and hold slack and wire length were then recorded from
the same build with ``signoff run signoff/rtu.toml -j 14 --only slack,routing
--record`` in an output folder of its own (35 minutes):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 1226 s
   PASS  routing      6 of 6 items passed, 2102 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: wire_length_um=8.3809e+05 period_ns=1.176 setup_slack_ns=0.011088 hold_slack_ns=0.005505

The top's setup slack went from 0.023487 to 0.011088 ns, its hold slack from
0.022047 to 0.005505 ns and its wire length from 842,181 to 838,087 um. The
record check of R20 had passed against the old figures, which lay within its
bounds. Run R19, on the same layout, had renewed the top's cell area
(3,166.32 um2) and power (203.412 mW); its log was not kept.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R17, release 1.0
     - R20, release 1.1
     - source
   * - verdicts, with the release bars
     - SIGNOFF PASS, both levels
     - SIGNOFF PASS, both levels
     - sign-off
   * - top routed standard cells
     - 31,471
     - 23,945
     - cell-growth
   * - cells that layout adds to the top
     - 18,157
     - 10,638
     - cell-growth
   * - top hold buffers
     - 7,286
     - 1,828
     - cell-growth
   * - top repeaters and repair buffers
     - 10,414
     - 8,372
     - cell-growth
   * - top clock tree cells / scan link buffers
     - 332 / 112
     - 299 / 116
     - cell-growth
   * - cells that layout adds to the slice
     - 5,922
     - 5,922
     - cell-growth
   * - slice setup at SS / hold at FF
     - +79.9 / +7.0 ps
     - +79.9 / +7.0 ps
     - sign-off
   * - top setup at SS / hold at FF
     - +23.5 / +22.0 ps
     - +11.1 / +5.5 ps
     - sign-off
   * - flat unit setup at SS / hold at FF
     - +12.2 / +8.1 ps
     - +7.7 / +8.1 ps
     - flat timing
   * - top ``clk`` insertion, SS / FF
     - 487.6 / 305.5 ps
     - 496.6 / 304.0 ps
     - sign-off
   * - top ``scan_clk0`` insertion, SS / FF
     - 483.0 / 301.9 ps
     - 432.7 / 267.9 ps
     - sign-off
   * - top clock slew at the registers, TT
     - 38.4 ps
     - 43.5 ps
     - sign-off
   * - shift phase 0 spread at SS, nominal / derated
     - 42.2 / 107.9 ps
     - 44.2 / 106.4 ps
     - flat timing
   * - shift phases 1 to 3 spread at SS, nominal / derated
     - 32.2 / 86.6 to 91.9 ps
     - 32.2 / 86.4 to 90.0 ps
     - flat timing
   * - shift phase 0 spread at FF, nominal / derated
     - 35.8 / 75.6 ps
     - 34.5 / 67.8 ps
     - flat timing
   * - shift phases 1 to 3 spread at FF, nominal / derated
     - 17.6 / 47.5 to 51.9 ps
     - 17.6 / 47.4 to 50.1 ps
     - flat timing
   * - unit power, full-bins window
     - 204.0 mW
     - 203.4 mW
     - sign-off
   * - leakage, top / slice / unit
     - 0.393 / 1.172 / 5.08 mW
     - 0.391 / 1.172 / 5.08 mW
     - sign-off
   * - routed wire length, slice / top
     - 379,305 / 842,181 um
     - 379,305 / 838,087 um
     - sign-off
   * - IR drop at 1.25 times peak, sum of levels, func VDD / VSS
     - 0.526% / 0.587%
     - 0.573% / 0.587%
     - IR run
   * - IR drop at 1.25 times peak, sum of levels, shift VDD / VSS
     - 0.240% / 0.248%
     - 0.250% / 0.278%
     - IR run
   * - top IR drop at measured power, VDD / VSS
     - 0.735% / 0.806%
     - 0.734% / 0.806%
     - sign-off
   * - top mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - sign-off

What changed and why is in ``r18_hold_causes.rst``; the hold margins are
derived in the plan (Hold margins). The top's repeaters fell less than its
hold buffers. 2,991 of them serve the slices' pins, because every slice
input is driven by a repeater and the outputs of slices 1 and 3 reach
registers 139 and 156 um away on average (R18), and 1,511 are the buffers at
each switching output port that sign-off asks for.

What is open
------------

* The least setup slack at SS of the top and of the flat unit stays under
  R17's. Both are the ring inputs in capture, whose budget is half the period
  and which now also carry the 20 ps of hold delay that the flat unit's port
  reference asks for. Trials 3 to 5 of R18 missed the target; the release
  takes the trial with the most margin in the flat unit.
* The derated spread of shift phase 0 is 106.4 ps at SS, over the 100 ps that
  the nominal spread is judged against; its cause is in R18.
* The slice keeps release 1.0's layout and flow settings.
* The mutant 25 of the top (the round-robin pick among ready bins) has no
  test, since the testbench is locked for this release.
