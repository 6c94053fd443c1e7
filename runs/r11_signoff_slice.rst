R11: slice sign-off on the rebuild, failing on clock slew
=========================================================

The sign-off command ran every check on the slice of run R10 with the new
bench runs (``signoff run signoff/rtu_slice.toml -j 7 --record``, 37
minutes). Its lines are in ``excerpts/r11_signoff_rtu_slice.txt``. Every
check passed but one: DRC, LVS, IR drop, slack in every mode at SS, TT and FF
(setup +69.8 ps, hold +7.4 ps), coverage, and mutants, where the bench now
catches 26 of 30 (18 of 20 in control logic).

The clock check failed on slew at three register clock pins, in every mode::

    fail slew/func/TT: 123.8 ps (at most 60), u_alloc.last[18][1]$_DFFE_PP_/CLK; 3 of 9351 pins over

The three registers (``u_alloc.last[18][1]``, ``last[29][1]`` and
``last[29][3]``) stand at x = 78.6 um, where placement had put them. The tree
builder made them part of a cluster of 19 registers around x = 62 um and
drove it from a ``BUFx6f`` leaf buffer at x = 64.9 um, so their clock pins
hung 14 um down a 32 fF net (142 ps of slew at SS, 124 ps at TT). The tree
stage had no slew target, and nothing in the flow measured clock slew
against the 60 ps that sign-off allows.

The fix gives the tree builder a slew target of 60 ps at SS at the register
clock pins. With it the slice's tree has 431 buffers instead of 613, and
clusters are split where their wire would be too long. A cap on the clusters'
span (10 um) was tried first and rejected: it cured the slew but built 2,005
clock buffers, three times the number.

.. list-table::
   :header-rows: 1

   * - figure
     - R10 layout
     - with the slew target
   * - worst clock slew at a register, TT
     - 123.8 ps
     - within 60 ps (sign-off, run R12)
   * - clock tree buffers in the slice
     - 613
     - 431
   * - slice setup / hold in the flow
     - +56.9 / +8.0 ps
     - +38.1 / +7.4 ps
