R13: slice M5 grid, chains in leaf order and hold repair at the margin
======================================================================

Five builds of both levels (``make final abstract`` at each level, six to eight
threads) tried the fixes for the slice's IR share and for the hold buffers
that the cell-growth record of R12 showed. Each was judged at the end of the
flow, and the ones that could land by ``signoff run --only`` on the timing
checks and by ``make flat-timing``. The figures are the flow's final reports
(slow-corner setup, fast-corner hold, in ps), the hold buffers that the
repairs inserted (``RSZ-0032``), and the top's clock insertion at FF against
that of the slices' registers (the clock pin of ``u_slice0`` plus the slice's
own insertion).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - slice cells / hold buffers
     - slice setup / hold
     - top cells / hold buffers
     - top setup / hold
     - top tree / slice registers at FF
     - flat hold at FF
   * - R12
     - before
     - 35,804 / 3,998
     - +38.1 / +7.4
     - 33,040 / 8,363
     - +10.4 / +23.5
     - 273.5 / 252.2
     - +7.4
   * - 4
     - M5 straps at 1.08 um
     - 35,205 / 3,204
     - +13.7 / +5.7
     - 32,643 / 7,767
     - +31.2 / +23.0
     - 284.5 / 272.9
     - not run
   * - 5
     - 4, hold repair at the margin at both levels
     - 34,006 / 1,948
     - +16.0 / +5.8
     - 28,883 / 4,241
     - +8.2 / +20.2
     - 307.5 / 274.0
     - not run
   * - 6
     - 5, chains in leaf order
     - 33,062 / 704
     - +34.5 / +5.2
     - 29,297 / 4,946
     - +11.8 / +20.4
     - 334.3 / 274.5
     - -19.7 (fails)
   * - 7
     - 6, repair at the margin in the slice only
     - 33,062 / 704
     - +34.5 / +5.2
     - 32,950 / 8,504
     - +7.7 / +23.8
     - 326.4 / 274.6
     - -9.4 (fails)
   * - 8
     - 4, chains in leaf order
     - 33,985 / 1,632
     - +63.5 / +8.1
     - 31,471 / 7,286
     - +9.0 / +23.4
     - 302.2 / 273.5
     - +8.1

M5 grid
-------

Halving the slice's M5 strap pitch to 1.08 um took its own IR figure (func,
VDD, 1.25 times peak) from 0.504% to 0.161%, and sign-off's IR check from
0.39% and 0.38% to 0.26% and 0.25% (``--only slack,ir,clocks,electrical,power``
on build 4, all passed). It costs routing: the slice's M5 resource fell from
411,212 to 285,239 tracks and M3's from 467,693 to 420,215 under the extra
vias, and the first global routing overflowed by 1,314 tracks against 761.
Both were routed clean. Setup in the slice's sign-off went from +41.4 ps to
+26.6 ps at SS, and hold stayed at +6.3 ps at FF.

Chains in leaf order
--------------------

The chains were stitched by location before the tree existed, and 5,935 of
the slice's 9,319 links joined flops on different leaf nets of the tree. Every
one of the 3,006 hold buffers on the slice's scan links sat on such a link.
Reordering each chain by leaf after the tree (``flow/scan_restitch.tcl``) left
1,792 such links in the slice and 308 at the top, for 10 mm more scan wire in
the slice (16.1 to 26.4 mm):

.. code-block:: text

   restitch: 5935 of 9319 links between flops crossed clock leaves, 1792 do now
   restitch: 7689 links rewired, 451 of them over 10.0 um buffered, 0 scan_out paths moved
   restitch: 1498 of 3947 links between flops crossed clock leaves, 308 do now

Scan shift simulation passed on both routed netlists of build 8, and its
self-test saw a broken chain fail at both levels.

Hold repair at the margin
-------------------------

The top's hold repair padded ends that already met its margin: a slice-to-lane
path went from 27 ps short of its 25 ps margin to 86 ps of slack at global
routing, and 121 ps once routed (R12's database, repair repeated on a copy). The layout tool's option to stop at the margin
halved the hold buffers at both levels (builds 5 and 6). In every build where
the slice used it, though, the top's clock tree came out 30 to 60 ps behind
the slices' registers at FF, from global routing on. The flat unit counts the
top's port budgets from the mean arrival of all registers, which the slices'
registers set, so hold at the top's input ports missed by 19.7 ps in build 6
and by 9.4 ps in build 7:

.. code-block:: text

   flat: FAIL func fast: hold worst -19.7 ps, 432 failing ends
   from nf_rdata[31] (clk) to u_node_cache.fill_data[31]$_DFF_P_/D (clk)
   launch clock latency 268.6, data path 69.4, capture clock latency 345.7, uncertainty +10.0

The option was taken back at both levels. Build 8 keeps the M5 grid and the
leaf order, and passes flat timing (setup +12.2 ps at SS, hold +8.1 ps at FF,
shift skew 42.2 ps in phase 0). It is the layout that the closing run
rebuilds.
