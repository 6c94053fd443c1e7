R9: top sign-off with the wider mesh and the corrected stream
=============================================================

The top was routed again after three changes that R8 called for, and the
sign-off command ran every check on it (``signoff run signoff/rtu.toml -j 6``,
87 minutes), with the slices as hardened blocks by their views of run R6. The
command's lines are in ``excerpts/r9_signoff_rtu.txt``.

* LVS: the stream step placed the flipped slices ``u_slice2`` and ``u_slice3``
  with their origin at the DEF location instead of shifting them by the
  slice's width. It now places every block from the DEF's lower-left corner,
  its orientation and its LEF size. LVS passes, and so does DRC, which in R8
  had read the overlapping slices and top cells as front-end errors.
* IR drop: most of R8's VSS drop lay in spreading along 1.6 um M8 and M9
  straps at a 10 um pair pitch, fed at one point a strap. The mesh now runs
  2 um straps at 6.25 um, and each bump pad feeds the two whole straps of its
  net under it along its height (ten points a bump).
* Hand-off LEF: cells in the rows at the north and south edges reached 23 nm
  past the die. The rows now start and end one row inside those edges.

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R9
   * - IR drop VDD (top, limit 2.0%)
     - within 2.0%
     - 0.74% (5.15 mV, at ``u_slice0``)
   * - IR drop VSS (top, limit 2.0%)
     - 2.96% (20.7 mV)
     - 0.81% (5.64 mV, at ``u_slice1``)
   * - LVS
     - fails (flipped slices misplaced)
     - passes
   * - DRC (269 of 1,344 windows)
     - not finished
     - passes, no rule beyond a stock block's
   * - setup / hold slack, all modes, SS to FF
     - met
     - +28.8 ps / +9.8 ps
   * - power, full-bins window
     - 204 mW
     - 204.3 mW

The verdict is SIGNOFF OPEN with 28 checks passed. Open are ``levels``, since
the slice had no passing whole run (its mutant draw was short), and
``record``. Coverage reached 98.6% of lines and 98.1% of branches, and the
bench caught 27 of 30 mutants (18 of 20 in control logic).
