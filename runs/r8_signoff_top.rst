R8: first whole sign-off run of the top
=======================================

The sign-off command ran every check on the top of run R6, with the slices as
hardened blocks by their views from run R6 (``signoff run signoff/rtu.toml
-j 8``). The checks that had finished when this record was written are in
``excerpts/r8_signoff_rtu.txt``; DRC and the clock, SDC, constrained and
exception checks had not finished, and their outcome is not recorded here.

Passed on their own items: size, design, bench, coverage, equivalence, RTL
match, crossings, gate simulation, antenna, grid, placement, macros, power,
parasitics, corners, electrical, slack (84 items, all four modes at SS, TT
and FF) and mutants (27 of 30 over all modules, 18 of 20 in control logic,
with the bench's new bundle and age checks). Three findings remain:

* Structure: the five low bits of ``nf_araddr`` are constant. Nodes are
  aligned 32-byte beats, so this is the design's intent; they are now listed
  as allowed constant outputs with that reason.
* LVS: the merged GDS places the two mirrored slices, ``u_slice2`` and
  ``u_slice3``, away from their places in the database (the GDS has slices at
  266.520, 168.576 um and 266.520, 30.336 um). The stream step must take the
  mirrored orientation's origin as the database does.
* IR drop: with only the 48 sites of the shared 50 um bump array as sources,
  VSS drops 2.96% (20.7 mV, over ``u_slice1``) against the top's 2.0%; VDD is
  within. This confirms the second review's case that the plan had doubled
  the bumps. The M7 to M9 grid between bump sites must carry more current to
  the slices.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, all modes and corners
     - met
   * - IR drop VDD / VSS
     - within 2.0% / 2.96%
   * - LVS
     - fails on the mirrored slices' placement in the GDS
