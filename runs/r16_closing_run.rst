R16: closing run of both levels, with the figures of the record
===============================================================

``make signoff THREADS=8`` ran on a clean checkout of commit ``b5292d2`` with
an empty build folder (a new folder under ``/var/cache``). It rebuilt both
levels from the RTL to GDS, ran the project's own checks of the routed unit
and the sign-off command on both levels with ``--record`` (the slice at
``-j 6`` from minute 5, the top at ``-j 7`` from minute 10, side by side):

.. code-block:: text

   signoff: slice layout passed after 5 min
   signoff: top layout passed after 10 min
   signoff: xcheck passed after 10 min
   signoff: targets passed after 10 min
   signoff: flat-timing passed after 12 min
   signoff: ir-drop passed after 18 min
   signoff: bist-sim passed after 18 min
   signoff: bist-sim-self-test passed after 18 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: rtu: SIGNOFF FAIL rtu (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record
   signoff: cell-growth FAILED after 107 min

The layout equals that of build 8 of run R13 cell for cell (slice 33,985
cells, top 31,471), as every run at eight threads repeats.

What failed, and what was changed
---------------------------------

* The top's check of levels failed with ``fail rtu_slice: no run of its own
  has judged this GDS``. The check takes the slice's verdict as it stands when
  the top's run starts, and the slice's run had not ended then. The same check
  alone on the same build, after the slice's run, passed (``signoff run
  signoff/rtu.toml --only levels``). The top's power in this run also left the
  slices out, 23.4 mW against 204.0 mW with each slice at its own 45.15 mW,
  and so did its IR check (0.25% and 0.27% at the top's power alone). All
  other 29 checks of the top passed. ``scripts/signoff.sh`` now starts the
  top's sign-off once the slice's has passed, on 14 cores, with the top's
  layout and the own checks beside the slice's run.
* ``runs/signoff.csv`` holds the figures of both levels that this run wrote
  with ``--record``. The top's ``power_mw`` was written again by ``signoff
  run signoff/rtu.toml --only levels,power --record`` on the same build after
  the slice's run (203.98 mW, levels passed).
* The cell-growth record stopped on one slice buffer named ``wire4844``, a
  name that the resizer gives and that the script did not know. It now
  classes it as a repair buffer, and ran through on the same build (74 s).

Before and after
----------------

R12 is the last run before the closing work (commit ``3af8779``), R16 this
one. Sign-off figures are the command's, at its corners; flow figures are the
layout flow's final report.

.. list-table::
   :header-rows: 1

   * - figure
     - slice R12
     - slice R16
     - top R12
     - top R16
   * - routed standard cells
     - 35,804
     - 33,985
     - 33,040
     - 31,471
   * - hold buffers
     - 3,998
     - 1,632
     - 8,363
     - 7,286
   * - setup / hold, flow (SS / FF)
     - +38.1 / +7.4 ps
     - +63.5 / +8.1 ps
     - +10.4 / +23.5 ps
     - +9.0 / +23.4 ps
   * - setup / hold, sign-off, all modes and corners
     - +41.4 / +6.0 ps
     - +79.9 / +7.0 ps
     - +29.1 / +22.6 ps
     - +23.5 / +22.0 ps
   * - worst clock slew at a register, TT
     - 52.6 ps
     - 43.9 ps
     - 40.8 ps
     - 38.4 ps
   * - IR drop at measured power, VDD / VSS (sign-off)
     - 0.390% / 0.381%
     - 0.264% / 0.248%
     - 0.730% / 0.800%
     - not judged with the slices' power in this run
   * - IR drop, func at 1.25 times peak, VDD / VSS (``make ir-drop``)
     - 0.504% / 0.460%
     - 0.161% / 0.157%
     - 0.376% / 0.429%
     - 0.364% / 0.430%
   * - wire length
     - 357 mm
     - 379 mm
     - 853 mm
     - 842 mm
   * - power, full-bins window
     - 44.8 mW
     - 45.1 mW
     - 202.7 mW
     - 204.0 mW
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 20 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The slice's M5 straps at 1.08 um cost M5 tracks (285,239 left against
411,212) and raised the first global route's overflow, as run R13 records;
both levels routed with no violation. The leaf-order chains took the slice's
hold buffers from 3,998 to 1,632 and added 451 link buffers.

Own checks of the routed unit
-----------------------------

* ``make flat-timing``: passes. Setup +12.2 ps at SS (capture mode), hold
  +8.07 ps at FF, over every mode.
* ``make ir-drop``: passes. At 1.25 times peak: slice func 0.161% / 0.157%
  (share 0.5%, 68% under it), top 0.364% / 0.430% (share 2.5%), sums 0.526% /
  0.587% (3%); shift sums 0.240% / 0.248%.
* ``make targets``: passes. 6 cycles from result to bin in every slice, no
  SLVT cell among 167,411, slice sized at 53.9%, 141 chains of 99 to 322
  flops.
* ``make xcheck``, ``make scan-sim SCAN_STAGE=final`` at both levels,
  the placement checks of all four modes at both levels: pass.
* ``make bist-sim``: all 39 macros pass and every engine reports done 2,562
  to 2,563 cycles after its start. ``make bist-sim-self-test``: with the
  planted fault in the slice 2 directory's model, macro 24 fails and the
  other 38 pass.

Shift clock skew within a phase
-------------------------------

From ``make flat-timing``, the spread of each shift clock's arrival over the
scan flops of its phase, midway between early and late arrival, and with the
5% derates applied to each arrival (limit 100 ps, nominal):

.. list-table::
   :header-rows: 1

   * - phase
     - flops
     - SS nominal
     - SS derated
     - FF nominal
     - FF derated
   * - 0 (top and slice 0)
     - 13,311
     - 42.2 ps
     - 107.9 ps
     - 35.8 ps
     - 75.6 ps
   * - 1 (slice 1)
     - 9,351
     - 32.2 ps
     - 86.6 ps
     - 17.6 ps
     - 47.5 ps
   * - 2 (slice 2)
     - 9,351
     - 32.2 ps
     - 90.5 ps
     - 17.6 ps
     - 50.7 ps
   * - 3 (slice 3)
     - 9,351
     - 32.2 ps
     - 91.9 ps
     - 17.6 ps
     - 51.9 ps

The nominal spread passes in every phase. Phase 0 with derates reaches
107.9 ps at SS; the derated spread counts the early and the late arrival
apart, before the common part of the tree is credited.

Worst paths
-----------

Sign-off's worst paths (``make cell-growth``, from the command's reports):

.. code-block:: text

   rtu_slice, worst setup at SS, func mode:
     setup slack +79.9 ps
     from u_traverse.result_tag[4]$_DFF_P_ (clk)
     to stack[0].u_ram.u_macro/wd_in[7] (clk)
     launch clock latency 287.6, data path 992.0, capture clock latency 256.6, uncertainty -35.0, pessimism +11.9, library setup time -50.0 (ps)
   rtu_slice, worst hold at FF, func mode:
     hold slack +7.0 ps
     from u_ray_store.ray_wdata[189]$_DFF_P_ (clk)
     to u_ray_table.below[216][1]$_DFFE_PP_/SI (clk)
     launch clock latency 141.3, data path 39.9, capture clock latency 164.5, uncertainty +10.0, pessimism -8.7, library hold time +8.4 (ps)
   rtu, worst setup at SS, capture mode:
     setup slack +23.5 ps
     from ray_valid (clk)
     to u_dealer.ray_id[5]$_DFF_P_/D (clk)
     launch clock latency 522.8, input delay 650.0, data path 383.3, capture clock latency 456.2, uncertainty -35.0, pessimism +0.0, library setup time -17.6 (ps)
   rtu, worst hold at FF, func mode:
     hold slack +22.0 ps
     from u_node_cache.nf_araddr[16]$_DFF_P_ (clk)
     to u_node_cache.nf_araddr[15]$_DFF_P_/SI (clk)
     launch clock latency 286.0, data path 38.7, capture clock latency 327.8, uncertainty +10.0, pessimism -41.6, library hold time +6.5 (ps)

The flat unit's (``make flat-timing``):

.. code-block:: text

   func, worst setup at SS:
     setup slack +12.5 ps
     from scan_in[98] (clk)
     to u_slice3/u_retire.rq_prim[18]$_DFF_P_/SI (clk)
     launch clock latency 519.0, input delay 100.0, data path 944.3, capture clock latency 464.9, uncertainty -35.0, pessimism +0.0, library setup time -30.1 (ps)
   func, worst hold at FF:
     hold slack +8.1 ps
     from u_slice0/u_ray_store.ray_wdata[189]$_DFF_P_ (clk)
     to u_slice0/u_ray_table.below[216][1]$_DFFE_PP_/SI (clk)
     launch clock latency 267.3, data path 40.6, capture clock latency 304.8, uncertainty +10.0, pessimism -23.4, library hold time +8.4 (ps)

Capture mode's worst setup at SS is +12.2 ps, on a path of the same kind.

Cells that layout added
-----------------------

From ``make cell-growth`` (the whole record is ``excerpts/r16_cell_growth.txt``,
as the script wrote it):

.. list-table::
   :header-rows: 1

   * - class
     - slice
     - top
   * - synthesized standard cells
     - 28,265
     - 13,331
   * - hold buffers
     - 1,632 (988 on shift SI, 423 on functional D, 221 on SRAM inputs)
     - 7,286 (4,867 on functional D, 1,573 on shift SI, 454 on SRAM inputs,
       374 on slice inputs, 14 on output ports, 4 on clock gate enables)
   * - repeaters and repair buffers
     - 3,120 (615 on scan enable, 548 logic nets, 540 input ports, 502
       high fanout, 431 output ports)
     - 10,414 (3,813 on slice pins, 2,616 output ports, 1,337 input ports,
       982 scan ports)
   * - clock tree cells
     - 599
     - 332
   * - scan cells (link buffers)
     - 459
     - 112
   * - logic rebuilt by setup repair, tie cells
     - 112
     - 13
   * - removed by layout
     - 202
     - 17
   * - routed standard cells
     - 33,985
     - 31,471

The top's largest hold class is 2,741 buffers on paths from slice outputs to
top registers, whose capture clock is 18.5 ps later on average than the
slices' launch at FF, and whose ends keep a median slack of 103.6 ps at FF
after repair. Hold repair that stops at the margin halved them in run R13,
but then built the top's tree 30 to 60 ps late against the slices' registers
and broke flat hold; that class stays as it is in this layout.
