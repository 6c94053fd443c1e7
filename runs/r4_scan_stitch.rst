R4: scan chains stitched by location
====================================

The flops are swapped for scan flops after the floorplan and stitched into
chains after global placement, by the flow's own script. A first order along a
space-filling curve left each chain's first and last flops far from its ports,
and the top's ``scan_out`` paths missed their 0.47 ns functional budget by
95 ps. Chains now each cover one sector of the die as seen from their ports,
running out along one half of the sector and back along the other, so both
ends sit next to the ports. Links longer than 10 um get a buffer beside the
driving flop (57 in the slice, 166 at the top).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
   * - rtu_slice
     - 32
     - 289 to 290
   * - rtu, core registers
     - 12
     - 318 to 319
   * - rtu, ring registers
     - 1
     - 99

Stitching alone cost a few picoseconds through the extra load on each flop
output (slice +33.4 to +26.3 ps, top +47.5 to +39.4 ps after global
placement). A sizing pass after stitching, aimed at the slack before it,
upsized 15 cells in the slice and 20 at the top and gave +59.5 ps (slice) and
+93.1 ps (top) after placement.

The scan shift simulation passed on all 32 slice chains and all 141 top chains
(the top's run includes the four slices' netlists). With one flop skipped in a
chain, it failed on that chain, as it must. The eight asynchronous flops of
the reset synchronizers stay off the chains.
