R3: first placement of both levels at 64 bins
=============================================

Both levels were placed with the committed flow (``make place picture``) at
the slow corner, with scan flops swapped in, clock gates, the uncertainty and
the 5% derates of the functional constraints, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed cells
     - utilization
     - worst slack (ps)
     - total negative (ps)
     - LVT share
   * - rtu_slice
     - 149.904 x 127.440
     - 29,915
     - 55.6%
     - +60.6
     - 0
     - 6.7%
   * - rtu
     - 415.584 x 319.680
     - 24,407
     - 64.8% (slices as macros)
     - +11.3
     - 0
     - 5.0%

No cell is SLVT. The slice's worst path runs from ``u_issue.prefetch_reserve``
through 17 gates to the bundle context state (1,047 ps of 1,107 ps). The top's
worst path is the ``TESTS`` counter, fed by the four lanes' beat valids through
a 32-bit add (1,088 ps of 1,099 ps); registering the per-lane beat count ahead
of the add would give it a cycle. Hold before the clock tree (-9 ps) is not
judged. The top needed about 10,000 repair buffers on the long lane and
broadcast nets that cross the slices.
