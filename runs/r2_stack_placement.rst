R2: stack SRAMs near the south edge
===================================

Results enter the slice on its south edge, and their pushes reach the four
stack SRAMs in the same cycle (cycle 2 of the result pipeline). With the stacks
at the north end of the macro column, the worst path ran from the result tag
and child order registers through 10 to 16 gates and up to 105 um of wire to
the stacks' write data.

Three placement seeds of the slice at ``BINS`` = 128 were run with each
arrangement, at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - stacks
     - worst slack (ps)
   * - north
     - -58, -14, +23
   * - south, beside the ray SRAMs
     - +67, +88, +73

The stacks now stand as a quad beside the ray record SRAMs near the south edge.
Soft placement blockages of 40% density in the SRAM pin channels cut the cells
that legalization moved from 1,944 (up to 49 um) to about 60. Top-level pins in
the channels between slices pulled ring logic into them, so those pins sit in
the south band and in the strip above the west slices. These runs were made
before ``BINS`` was set to 64 and from an experiment folder; the arrangement
they chose is the committed floorplan.
