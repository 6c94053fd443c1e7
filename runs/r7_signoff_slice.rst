R7: first whole sign-off run of the slice
=========================================

The sign-off command ran every check on the slice of run R6
(``signoff run signoff/rtu_slice.toml -j 8``, 35 minutes). Every check of the
layout, timing and decks passed: placement, macros, grid, routing, antenna,
power, IR drop, DRC, LVS, corners, parasitics, slack (72 of 72 items, all four
modes at SS, TT and FF), clocks, electrical, SDC, constrained, exceptions, and
of the netlist: size, equivalence, RTL match, crossings, gate simulation from
three random starts and all ones, bench and coverage. The checks that failed
did so only on pending rows written before the layout existed, which are
removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +34.2 ps
   * - hold slack, worst mode and corner
     - +6.7 ps
   * - clock latency and skew (clk, SS)
     - 259 ps, 36.6 ps
   * - power over the full-bins window
     - 45.1 mW (SRAMs 37.9 mW at the specification's figures)
   * - static IR drop
     - 0.390% against the slice's 0.4%
   * - DRC and LVS
     - 0 violations, clean
   * - utilization
     - 58.1%

Three items remain open. The structure check found six header bits of
``nhdr_data`` unread (the child valid mask and two reserved bits, which only
the intersection unit reads); they are now listed under the configuration's
allowed unread inputs with that reason. The mutant check caught 21 of the
slice's own draw of 30 (26 needed), because the bench does not see bin ages,
directory way choice, pick order, and some tag table and pending-count faults
in slice 0; these stand in the pending list. No figures were recorded yet, so
the record check stays open.

The lines of the run's summary are in ``excerpts/r7_signoff_rtu_slice.txt``.
The IR drop leaves only 0.01 percentage points to the slice's share, so any
growth of the slice's power must come with a denser grid.
