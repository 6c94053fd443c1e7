R17: release run, SIGNOFF PASS at both levels
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``5e455e1`` with an empty build folder (a new folder under
``/var/cache``). It rebuilt both levels from the RTL to GDS, ran the
project's own checks of the routed unit beside the slice's sign-off (8
cores), then the top's sign-off (14 cores), both with the release bars, and
the cell-growth record. It ran for 170 minutes:

.. code-block:: text

   signoff: slice layout passed after 7 min
   signoff: sign-off command on rtu_slice with 8 cores, log in build/signoff_logs/rtu_slice.log
   signoff: top layout passed after 16 min
   signoff: xcheck passed after 16 min
   signoff: targets passed after 16 min
   signoff: flat-timing passed after 18 min
   signoff: ir-drop passed after 25 min
   signoff: bist-sim passed after 25 min
   signoff: bist-sim-self-test passed after 26 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of rtu_slice passed after 63 min
   signoff: sign-off command on rtu with 14 cores, log in build/signoff_logs/rtu.log
   signoff: rtu: SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: sign-off of rtu passed after 168 min
   signoff: cell-growth passed after 170 min
   signoff: finished in 170 min

Both levels passed every check of the command with the release bars,
including the comparison with ``runs/signoff.csv`` (``record``: 18 of 18 items
at the slice, 19 of 19 at the top, every figure equal to run R16's), the
top's check of levels (``build/signoff/rtu_slice/report.json says PASS``) and
the design review's faults (3 at the slice, 8 at the top, each caught by the
bench run that its entry names). The command's lines are in
``excerpts/r17_signoff_rtu_slice.txt`` and ``excerpts/r17_signoff_rtu.txt``.

The layout, the own checks' figures and the cell-growth record equal those of
run R16 (``r16_closing_run.rst``), as every run at eight threads repeats. The
figures that R16 could not give:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - IR drop at measured power, VDD / VSS
     - 0.264% / 0.248% (limit 0.4%)
     - 0.735% / 0.806% (limit 2.0%), worst over slice 0 and slice 1
   * - power, full-bins window
     - 45.1 mW
     - 204.0 mW, each slice at its own 45.15 mW
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 27 of 30 / 19 of 20

The slice's sign-off IR figure has 34% margin under its 0.4% limit and the
top's 60% under 2.0%; the project's IR run at 1.25 times peak has 68% under
the slice's 0.5% share and 83% under the top's 2.5%.

Hand-off
--------

``make handoff RUN=R17`` gathered 54 files from the build under
``build/handoff`` with a manifest that names the run, the commit and the
sha256 of each file (``excerpts/r17_handoff_manifest.txt``), and ``make
handoff-check`` read each back and passed in 340 s
(``excerpts/r17_handoff_check.txt``): both GDS files in KLayout (top cell,
extent, macro cells, the slice cell of the top equal to the slice's GDS), both
LEF files and the nine Liberty views of each level in OpenROAD against the
netlists' ports, the chain files against the netlists, and each level's
netlist with its slow SPEF and each mode's SDC at SS in OpenSTA (slice setup
+68.3 ps and hold +31.8 ps, top +10.5 and +58.9 ps, worst mode). Not read: the
typical and fast SPEF and Liberty in a timing run, the top timed through its
own Liberty view, the LEF shapes beyond pins and size, and the IR maps beyond
their checksums. The SRAM macros' GDS cells are empty, because the kit gives
them no layout. The slow and fast Liberty views are marked in the manifest as
estimates, since the SRAM arcs come from typical-only views.
