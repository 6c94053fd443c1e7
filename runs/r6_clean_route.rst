R6: both levels routed clean from a clean build
===============================================

With the fixes of run R5 in the committed flow, both levels were built from an
empty build folder: the slice to its final database and its three timing
views from the routed layout, then the top. All four modes are timed at once
in the flow at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - rtu_slice
     - rtu
   * - outline (um)
     - 149.040 x 129.600
     - 415.584 x 319.680
   * - cells at final (buffers, clock buffers)
     - 35,986 (12,467, 613)
     - 32,883 (23,418, 423)
   * - utilization
     - 58.1%
     - 65.9% (slices as macros)
   * - setup, slow (ps)
     - +32.6
     - +14.8
   * - hold, fast (ps)
     - +7.3
     - +10.3
   * - core clock insertion, slow (spread)
     - 259.8 ps (53.8 ps)
     - 526.4 ps (62.6 ps)
   * - global route
     - 33.8% used, every edge with free tracks
     - 19.0% used, every edge with free tracks
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - run time, synthesis to final (8 threads)
     - 334 s
     - 223 s

Before R6, hold at the top was last repaired on global-route estimates and
ended at -6.9 ps at the fast corner on one ``nf_rdata`` input. Repair on the
extracted wires after detailed routing took one round and 96 hold buffers.

Estimated shift skew within each phase, from the top's arrival at each slice
clock pin added to the slice's own range (not flat timing): phase 0 62.7 ps
slow and 55.5 ps fast, phases 1 to 3 53.8 ps and 34.9 ps, against the limit of
100 ps. The top's LEF for integration still has 13 obstructions past its
outline, which the abstract script refuses.

The sign-off command's slack, electrical and routing checks passed on the slice
of this flow (setup +34.2 ps, hold +6.7 ps). The top was timed by the flow's
own reports only; no sign-off run of the top was made.
