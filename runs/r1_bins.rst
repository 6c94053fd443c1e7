R1: bins per slice at the first synthesis
=========================================

The specification sets ``BINS`` (64 to 128) at the first synthesis to come
nearest the estimate of 25,000 cells a slice. Both ends were synthesized at the
slow corner and 1,176 ps, with the nine macros counted as cells.

.. list-table::
   :header-rows: 1

   * - BINS
     - cells
     - flip-flops
     - clock gates
     - area (um2)
     - timing
   * - 128
     - 36,791
     - 11,712
     - 216
     - 10,368
     - met by the layout estimate
   * - 64
     - 29,189
     - 9,210
     - 152
     - 9,195
     - met by the layout estimate

``BINS`` = 64 is nearer, so it is the RTL default. The count is still 17% over
the estimate, mainly because the per-bin, per-slot and tag registers map to
about 9,200 flip-flops and their enables and selects. Nothing was padded or
cut, so the planned size is corrected to the synthesis count.

The same run showed that an age limit of 16 sweeper rounds evicted the root
bin half full in a coherent workload (0.75 beats a cycle per slice against
0.84 at 64), so ``AGE`` resets to 64.
