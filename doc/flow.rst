Building and checking
=====================

The Makefile drives every step. Each stage of the layout flow writes its database under ``build/LEVEL/``, and a stage is redone only when the content of its inputs changes. ``LEVEL`` is ``rtu_slice`` or ``rtu``, and ``THREADS`` pins the thread count, since runs repeat exactly at a fixed count.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it does
   * - ``make model``
     - rewrites the test inputs in ``tests/cases/`` from the reference model and runs its self-test
   * - ``make place LEVEL=rtu_slice``
     - synthesis, floorplan, scan flop swap, pins, power grid and placement with scan stitching
   * - ``make final LEVEL=rtu_slice``
     - clock tree, global and detailed routing, final database, SPEF, GDS and picture
   * - ``make abstract LEVEL=...``
     - the level's LEF and its slow, typical and fast timing views, each written in a session of its own; for the slice also one view a mode
   * - ``make equiv LEVEL=... [EQUIV_STAGE=...]``
     - proves the placed netlist (``6_place.v``) equal to the RTL, with ``scan_en`` held at 0 and the scan outputs, which the RTL ties low, left out of both; ``EQUIV_STAGE=1_synth`` proves the synthesized netlist with every port instead
   * - ``make check LEVEL=...``
     - the layout tool's check of the placed level in each mode, the top against the slice's view of that mode
   * - ``make handoff RUN=Rnn``
     - gathers each level's GDS, netlist, LEF, Liberty, SPEF, scan chains and SDC and the IR maps under ``build/handoff``, with a manifest that names the run and commit
   * - ``make handoff-check``
     - reads every hand-off view back: GDS in KLayout, LEF and Liberty in OpenROAD, chains against the netlists, each mode's timing at SS in OpenSTA
   * - ``make scan-sim LEVEL=... [SCAN_STAGE=final]``
     - shifts a random stream through every scan chain of the placed (or routed) netlist
   * - ``make flat-timing``
     - times the unit flat, the top with the four routed slices in place, in every mode at SS, TT and FF, with the shift skew of each phase
   * - ``make ir-drop``
     - static IR drop of both levels in the func and shift cases at 1.25 times peak power, their sums and the IR maps
   * - ``make floorplan-check``
     - holds the placed and routed DEFs of both levels to the floorplan and scan targets and the flow's settings, the top's also to the pin order file and the grid stage's feed points (``FLOORPLAN_LEVELS`` and ``FLOORPLAN_STAGES`` narrow it)
   * - ``make targets``
     - result-to-bin latency, SLVT share, utilization and scan chains of the routed design
   * - ``make xcheck``
     - the short four-state simulation in which no control output may be unknown after reset
   * - ``make bist-sim``
     - memory BIST of all 39 macros through the register ring on the routed netlists of the unit
   * - ``make cell-growth``
     - the cells that layout added to each level, by class, step, end and net group, and the worst paths of each level's sign-off
   * - ``make estimate-check LEVEL=... STAGE=... WIRES=...``
     - every register's clock arrival and every end's hold slack of one stage on estimated or extracted wires, which ``scripts/estimate_compare.py`` compares
   * - ``make ci``
     - the test command of CI: the testbench of both levels through the sign-off command, the self-tests of the own checks, the slice through placement with its placement checks, views, scan shift simulation and floorplan check, the proof of the placed slice netlist against the RTL (``make equiv``), and the early sign-off of both levels; the top is synthesized but not placed, and no routed netlist is proved (``scripts/ci.sh``)
   * - ``make signoff [SIGNOFF_FLAGS=--release]``
     - rebuilds every level, runs the project's own checks above beside the slice's sign-off, then the top's sign-off and the cell-growth record; it passes only on SIGNOFF PASS at both levels (``scripts/signoff.sh``)

Each of the project's own checks has a ``-self-test`` target (for example ``make flat-timing-self-test``) that feeds it bad inputs, which must fail. ``tests/run_bench.sh`` runs the testbench alone in the simulator.
