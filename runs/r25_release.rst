R25: release run of release 1.4, three RTL mends and two checks
================================================================

Release 1.4 mends three faults of the RTL, makes two checks do what the
project said of them, and fills gaps in the documents. The RTL change needs a
new layout of both levels, which four trials on this machine found, and the
release run repeated from a clean checkout.

Faults and mends
----------------

Rays of one node split over two open bins (slice)
  Cause: a directory entry carried its bin's generation bit, which cannot tell
  an entry made two uses of its bin ago from one made now, so a stale entry
  could look live and a third node of the set replaced a live one. And the
  way that the write of the read cycle had just filled was still judged by
  the old row, so a failed hit there chose that way and overwrote the new
  entry. Mend: an entry is live only while its bin is open and the entry is
  the one that the bin was last given. Each bin keeps the set and way of its
  last entry, stamped with its node, the lookup registers for each way a map
  of the bins placed in the set while the set is read, and the written way
  counts with the written entry. The generation bit is gone.

A write of 1 to ``RING_STATUS`` during a ring reset cleared ``CORE_RESET``
  Cause: the flag's clear was not gated by the ring node's reset. Mend: the
  node takes no packet during its reset.

A write just after a short core reset asserted ended with ``err`` = 1 but took effect
  Cause: the ring node ended every open request with an error once
  ``CORE_RESET`` was set, up to three ring cycles after the reset, by which
  time a short core reset had ended and the core had served the request.
  Mend: the core registers report a request that they will not serve (one
  raised before their reset ended) through a new synchronizer, and the ring
  node ends a request with ``err`` = 1 on that report alone.

Each fault has a test in the bench that fails before the mend (on
``e442cd6``) and passes after it, and a planted fault that puts the old
behavior back (verification guide, section Planted faults):

.. code-block:: text

   e442cd6  BENCH FAIL bins: cycle 5072: 64 rays left behind in bins that cannot fill ...
   e442cd6  bins, group phase alone: BENCH FAIL bins: cycle 4377: 33 rays left behind (10 of 10 seeds)
   e442cd6  ring reset of 8 ring cycles: a write of 1 to RING_STATUS sampled at ring edge 3
            after ring_rst_n fell cleared CORE_RESET (flag kept after 0 of 33 writes)
   e442cd6  core reset of 8 cycles falling 0.30 ns after a ring edge: a write of 65 to
            register 04 ... ended with err = 1, but the register reads 65 (48 of 72 wrong)
   mended   400 groups of 16 rays retired, at most 2 of a slice at once
   mended   CORE_RESET kept after 33; 22 failed without effect, 50 took effect, 0 neither

Checks
------

* The floorplan check now runs in ``make signoff`` on the placed and routed
  DEF of both levels, the top's with the south pin order, the flow settings
  and the grid stage's feed points. Its self-test fails copies of the routed
  DEFs with one fault each (swapped south pins, a side pin moved, a wire on
  M8, a pin on M9, a turned memory, a cut chain, no nets, a moved feed point,
  a wider outline setting).
* CI's equivalence proof now takes the placed slice netlist (``6_place.v``,
  ``scan_en`` held at 0, scan outputs left out), so the scan swap, stitching,
  port buffers and repair are proved in CI. A changed gate and the netlist
  without the held enable fail it.

Trials
------

All trials ran ``make signoff THREADS=8`` (or its layout stages) on this
machine. A rebuild of release 1.3 gave the slice -94.2 ps before repair on
global routes and +8.2 ps after.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - liveness by comparing the way's node with its bin's node
     - slice global routes -354.4 ps before repair, -390.4 ps after, overflow
       of 7,720 tracks near the allocator (150% demand): two more 24-bit
       selections over 64 node registers
   * - 2
     - each bin's set and way selected after the read
     - -112.6 ps after repair, on the path from the directory's read data to
       the candidate bin
   * - 3
     - the map of placed bins registered while the set is read
     - +16.6 ps on global routes; but the outline, sized from the new
       netlist at 152.9 um, put an M5 strap pair 0.036 um from the east pins
       (104 spacing errors). Widened further, the slice failed the sign-off
       goal of 19,316 um2 and moved its port edge under the top's M7 straps
       (78 shorts at the top)
   * - 4
     - the outline kept at the 149.04 x 129.60 um frozen at RTL freeze
     - both levels clean; the widening and the top's M7 offset search of
       trial 3 taken back
   
The floorplan had sized the slice's outline from each new netlist. The
specification fixes the outline at RTL freeze, so the floorplan now keeps it,
and the targets and floorplan checks judge the outline against it. The mended
slice fills 55.3% of it at sizing (53.9% at freeze). ``signoff.csv`` holds the
figures of trial 4 (the slice's whole sign-off run, SIGNOFF PASS, and the
top's recorded checks), since a release run does not record.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
``b82b19a`` with an empty build folder under ``/var/cache``. Both levels gave
SIGNOFF PASS with the release bars (slice 30 passed, record 18 of 18, faults 5
of 5; top 31 passed, electrical 25 of 25, faults 15 of 15, record 19 of 19),
and every own check passed, the floorplan check and its self-test among them.
The layout equals trial 4's byte for byte (routed netlists and DEF). ``make
handoff RUN=R25`` gathered 54 files (HANDOFF PASS), and ``make
handoff-check`` read them back (HANDOFF CHECK PASS: slice +81.8 / +23.8 ps,
top +31.8 / +48.2 ps setup / hold at SS). Excerpts are in
``excerpts/r25_signoff_rtu_slice.txt``, ``excerpts/r25_signoff_rtu.txt``,
``excerpts/r25_flat_timing.txt`` and ``excerpts/r25_handoff_check.txt``.

.. code-block:: text

   signoff: slice layout passed after 2 min
   signoff: top layout passed after 4 min
   signoff: floorplan-check passed after 5 min
   signoff: floorplan-check-self-test passed after 9 min
   signoff: xcheck passed after 9 min
   signoff: proofs passed after 10 min
   signoff: targets passed after 11 min
   signoff: flat-timing passed after 11 min
   signoff: flat-timing-self-test passed after 11 min
   signoff: ir-drop passed after 13 min
   signoff: bist-sim passed after 13 min
   signoff: bist-sim-self-test passed after 13 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of rtu_slice passed after 22 min
   signoff: rtu: SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: sign-off of rtu passed after 59 min
   signoff: cell-growth passed after 60 min
   signoff: finished in 60 min

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R24
     - R25
   * - slice setup at SS, hold at FF (sign-off)
     - +90.0, +8.3 ps
     - +93.0, +7.5 ps
   * - top setup at SS, hold at FF (sign-off)
     - +23.7, +11.6 ps
     - +32.5, +5.2 ps
   * - unit flat setup, hold (``make flat-timing``)
     - +13.4, +10.1 ps
     - +31.6, +3.7 ps
   * - phase 0 shift spread at SS, nominal and derated
     - 53.3, 109.2 ps
     - 89.7, 150.4 ps
   * - slice cells at synthesis, routed
     - 28,265, 32,709
     - 29,249, 34,058
   * - top cells at synthesis, routed
     - 13,331, 23,678
     - 13,348, 24,069
   * - unit cells routed
     - 154,514
     - 160,301
   * - slice flops
     - 9,351
     - 9,863
   * - slice routed utilization (cells, taps and macros over core)
     - 57.2%
     - 58.5%
   * - wire length slice, top
     - 378,986, 833,921 um
     - 346,186, 834,546 um
   * - power full-bins window, slice and unit
     - 45.2, 203.2 mW
     - 45.1, 203.0 mW
   * - IR drop at measured power, slice and top
     - 0.264%, 0.806%
     - 0.264%, 0.805%
   * - static IR drop at 1.25 times peak, func, worse rail
     - 0.612%
     - 0.616%
   * - mutants, slice and top (all, control)
     - 29/30 and 20/20, 28/30 and 19/20
     - 28/30 and 20/20, 28/30 and 19/20

The top's least hold at FF fell from 11.6 to 5.2 ps, at the plan's 5 ps
margin and not below it. The slice's clock insertion at SS is 293 ps (R24
258 ps), the top's ``clk`` 479.7 ps and ``scan_clk0`` 441.5 ps. Phase 0's shift
spread at SS grew to 89.7 ps nominal, from 389.2 to 478.9 ps over its 13,826
flops, and to 150.4 ps with the derates; phases 1 to 3 spread 47.8 ps
(105.0 to 108.4 ps derated). The flat unit's least hold, +3.7 ps at FF in the
``mbist`` mode, is under the plan's 5 ps margin. Neither was traced before the
release: the slice's later clock and the top's tree, which balances slice 0's
``scan_clk`` pin against the top's shift registers, are the first suspects.

Mutants
-------

The draws are the command's. Slice: 11 survives as before (the directory
wrapper's BIST read, proven in part by ``make proofs``). New survivor 0 holds
the valid bit of set 42, way 1 at 1. Since liveness now needs the bin's own
place, a valid bit changes only which of two ways that are not live a new
entry takes, which the specification leaves free. It is argued, not proven.
Top: 8, 17 and 99 survive as in R24.

Unchecked
---------

Trial 3's flat timing was read (phase 0 47.1 ps nominal), trial 4's was not, so the growth of phase 0's spread was first seen in the release run. The group phase keeps a set
to at most two nodes with open bins in practice, which the bench reports, not
by proof. ``CTRL`` is left out of the short-reset sweep, because a flush right
after a core reset shows at no port.
