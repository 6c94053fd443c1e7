R21: the slice's hold buffers and repeaters, the top's ring inputs and clock root
=================================================================================

Release 1.1 (run R20) kept the slice's release 1.0 layout. Each slice added
5,922 cells in layout, 1,632 of them hold buffers and 3,120 repeaters and
repair buffers, and the hold ends behind those buffers kept a median of 24.7
to 48.1 ps of slack at FF against repair margins of 5 to 10 ps. This record
takes each cause that run R18 found at the top, rules it in or out at the slice
from the slice's own databases and reports, and gives the trials that led to
the layout of release 1.2. It also covers the two changes at the top: the
input hold allowance and the clock root.

Every trial rebuilt the slice from R20's synthesis to the final stage at eight
threads, in a copy of R20's build. The figures are the flow's own (the
constraints of all modes at once) and the cell counts those of the
cell-growth script (``scripts/cell_growth.py``) on each trial's build. The
estimates come from ``make estimate-check`` on R20's slice databases, compared
by ``scripts/estimate_compare.py``. None of the trials was timed by the
sign-off command; the release run judges the chosen one.

Causes at the slice
-------------------

Fitted wire values against extraction
  Ruled in for setup on global routes, and kept out of the tree. On R20's
  databases the kit's values put the slice's registers 7.0/3.7 ps late at the
  tree (SS/FF) and 15.3/8.8 ps late on global routes (33.0/22.9 ps at most);
  estimates from the extraction rules put them -0.1/+0.1 ps off. Hold at the
  ends agrees closely between the two on R20's global routes (0.4 ps at the
  median), but the kit's values price the slice's long nets too slow, so setup
  repair on global routes mends paths that meet:

  .. code-block:: text

     R20, 8_groute.odb, setup slack at SS         kit's values   extraction rules
     u_alloc.last[61][1]$_DFFE_PP_/D                  -17.7 ps          +27.1 ps
     u_alloc.last[62][2]$_DFFE_PP_/D                  -14.8 ps          +30.4 ps
     u_alloc.last[61][0]$_DFFE_PP_/D                  -13.4 ps          +30.2 ps

  Fix: the stages from global routing on estimate from the rules. On the same
  tree the worst setup slack before repair on global routes went from
  -118.4 ps to -14.2 ps (trials 8 and 9). Read before the tree, the rules
  changed what the tree builder built: 424 to 530 buffers instead of 590, and
  a routed spread of 35 to 42 ps at FF instead of 19 to 21 ps (trials 1 to 4),
  which hold repair paid for. That held with the estimates set back to the
  kit's values for the build itself (trials 2 and 4), and went away only when
  the tree stage read no rules at all (trial 5). The slice is therefore placed
  and its tree built on the kit's values, as in release 1.1.

Delay cells taken by setup repair
  Ruled in. R20's slice holds 1,929 delay cells, 299 of which are not hold
  buffers: 186 input port buffers, 70 repeaters, 24 scan link buffers and
  others that repair sized into ``HB*xp67``. Fix: the delay cells are barred
  from setup repair and freed for hold repair, as at the top. On global routes
  the slice repairs setup and hold in one call (below), where they are free for
  both. Trial 10 has 46 delay cells that are not hold buffers, 42 of them input
  port buffers that hold repair sized.

Hold padded past the margin
  Ruled in. R20 repaired hold at the tree (5 ps), on global routes (10 ps) and
  on extracted wires (5 ps), each time at every end under the margin and past
  it. Its hold ends kept a median of 34.1 ps (input port to register), 48.1 ps
  (input port to SRAM) and 24.7 ps (scan link) at FF. Fix: no hold repair at
  the tree, and on global routes and extracted wires only the ends that miss
  10 ps, up to it. In trial 10 the same medians are 16.2, 21.4 and 20.4 ps, and
  the least hold slack at FF is 10.0 ps.

Repeaters planned with the average layer's values
  Ruled in, small, not taken. Placed on the rules, the slice took 31,242 cells
  against 31,457 (trial 1): 215 fewer, against 2,055 repeaters that placement
  put in. The tree on that placement spread as described above.

The slice's port reference against its registers
  Ruled out. The input ports count from the mean register arrival, and the
  registers behind the buffered input ends are clocked 0.6 ps after it at FF in
  R20 (1.5 ps in trial 10). What pads the input ends is the minimum input delay
  of 0 against a short path from the port, which the slice's constraints give
  every input. The SRAM inputs see another 10 ps: ``stack[0]``, ``stack[2]``,
  the bin SRAMs and the directory hang on their leaf buffer's input through
  their own buffer and are clocked 8 to 11 ps after the registers that launch
  into them.

Setup repair alone on global routes
  Found in the trials. A repair of setup alone on the slice's global routes
  was taken back each time it ran (trials 5 and 6):
  timed in full, it ended worse than it began (-184.1 ps against -118.4 ps in
  trial 6), and setup was then left to the last repair. One repair of setup and
  hold together, as in release 1.1, closes it (+6.7 ps in trial 7), so the
  slice keeps that call on global routes, with hold up to the margin only.

Scan links between clock leaves
-------------------------------

The chains keep the flops that placement stitched by location, and the tree
stage orders each chain by clock leaf. A chain then still crosses about 56
leaves, so 1,792 of the 9,351 links join flops of two leaves. Their skew is
small at FF (1.8 ps mean, 10.1 ps at most on the buffered links), but the part
of the tree that the two flops do not share is derated both ways, and the
capture's late arrival stands 25.4 ps after the launch's early one on the
buffered links (33.7 ps at most). With the scan flop's hold time and the
10 ps hold uncertainty, a link whose clock-to-output and wire fall short of
that needs one delay cell. In trial 10, 442 of the 1,792 links need one (443
cells), and they end with a median of 20.4 ps at FF, since one ``HB1xp67``
adds more than the few ps that most of them miss. Fewer would need chains
that cross fewer leaves, which means stitching by leaf rather than by place.
The trial with a 15 ps margin on global routes buffered 1,000 links.

Scan link buffers
-----------------

The tree stage's leaf order joins flops that stood apart, and put a ``BUFx2``
on each new link longer than 10 um, as stitching does: 451 in R20. From
20 um on, 170 are needed, and the scan inputs take 7 more hold buffers for it
(trials 9 and 10).

Slice trials
------------

.. list-table:: Slice trials on R20's synthesis, the flow's figures after routing
   :header-rows: 1

   * - trial
     - change
     - tree buffers, spread at FF (ps)
     - hold buffers
     - routed cells
     - setup SS / hold FF (ps)
   * - R20
     - release 1.1
     - 590, 19.4
     - 1,632
     - 33,985
     - +63.5 / +8.1
   * - 1
     - the top's release 1.1 settings: rules at every stage, delay cells for
       hold repair alone, hold to the margin (none, 15, 10 ps)
     - 424, 34.6
     - 1,402
     - 33,602
     - +6.8 / +7.6
   * - 2
     - tree built on the kit's estimates after the rules were read
     - 489, 42.1
     - 1,410
     - 33,631
     - +19.3 / +5.0
   * - 4
     - placement on the kit's values too
     - 530, 35.3
     - 1,446
     - 33,621
     - +38.4 / +11.6
   * - 5
     - tree stage without the rules
     - 590, 20.7
     - 1,354
     - 33,574
     - +9.7 / +9.0
   * - 7
     - kit's values through global routing, one repair of setup and hold there
     - 590
     - 1,377
     - 33,607
     - +28.7 / +10.1
   * - 8
     - hold margin 10 ps on global routes, last repair aims setup at 80 ps
     - 590, 21.8
     - 792
     - 33,022
     - +81.1 / +10.1
   * - 9
     - rules from global routing on
     - 590
     - 708
     - 33,198
     - +111.6 / +10.1
   * - 10
     - link buffers from 20 um (release 1.2)
     - 590, 21.0
     - 710
     - 32,709
     - +80.7 / +10.0

Trial 3 (trial 2 with setup repaired again after hold) and trial 6 (kit's
values through global routing, setup repaired alone) stopped after global
routing at -44.2 ps and -162.8 ps of setup slack. In trial 10 layout adds
4,737 cells to the slice (R20: 5,922) and takes 293 out.

The top
-------

Input hold allowance
  Release 1.1 gave every functional input 20 ps of extra hold in the layout
  stages, for the flat unit's port reference. That delay stands on the ring
  inputs' setup paths, whose budget is half the period, and set the top's least
  setup slack in R20. The flat run now reports the worst hold from each group of
  inputs. On the slice of trial 10, at eight threads, with the allowance kept
  only at ``res_`` and ``nf_rdata`` (the ends that failed in R18's trial 3),
  the flat unit's hold at FF fell under the plan's 5 ps margin at three groups:

  .. code-block:: text

     flat, hold at FF       res_   nf_rdata  other nf_  ray_   ret_ready  ring_in_
     func                   21.5     21.6       7.1      3.3      8.4       41.0
     capture                21.4     21.5       7.0      3.2      8.3        2.2
     shift                  22.2     22.3       7.9      4.0      9.2        3.0

  Its least setup slack was +19.1 ps (capture, ``ring_in_addr[10]``) and its
  least hold +2.2 ps. With 20 ps at every functional input but the ring inputs,
  and 10 ps at those, every group kept at least 13.7 ps at FF (17.3 ps at the
  ring inputs) and the flat unit +23.3 ps of setup and +10.1 ps of hold, on a
  top built at four threads. 15 ps at the ring inputs gave +2.5 ps of flat
  setup on another four-thread build, part of it the layout's own scatter
  (its phase 0 spread 56.3 ps against 43.3 ps). Release 1.2 takes 20 and
  10 ps.

  The same runs found a gap in the flat timing check: the worst setup end at FF
  was a clock gate's enable (``u_retire.u_skid_gate.u_icg``), which the check's
  own list of ends left out, so its cross-check with the timer's worst slack
  failed. The clock gates' enables are now among the ends.

Hold out of the slices at sign-off
  The sign-off command's slack check, run with ``--record`` on the top built
  from trial 10's views with the allowance above, failed hold at FF at 2 to 5
  ends in each mode, all from a slice output into a lane register:

  .. code-block:: text

     FAIL  slack        80 of 84 items passed, 1437 s
       fail hold/func/FF: -0.001467 ns (at least 0), u_slice2/bnd_ray[24] to
         g_lane[2].u_lane.bnd_ray[24]$_DFF_P_/D; 2 of 10430 endpoints miss
       fail hold/shift/FF: -0.001405 ns (at least 0), u_slice0/bnd_ray[48] to
         g_lane[0].u_lane.bnd_ray[48]$_DFF_P_/D; 5 of 10440 endpoints miss

  The flow's extracted timing had +15.3 ps at the first of them. Set end by
  end against the flow's (``make estimate-check WIRES=spef`` on the same
  database), sign-off's hold slack at FF was lower at the ends that start at a
  slice output by 13.6 ps at the median and 17.8 ps at one end in twenty (25.0
  ps at most, 1,349 ends), while the ends between the top's own registers
  agreed within 0.8 ps at the median (7,905 ends). On the first path the
  slice's clock pin and its view's arc came out within 2 ps in both, and the
  lane register's clock 18.1 ps later at sign-off (340.0 against 321.9 ps),
  9.3, 5.0 and 2.3 ps of it at the three tree buffers that drive the longest
  trunk nets (3.2 kOhm, 37 fF at the first). The two extractions of that net
  agree within 8% in capacitance and 0.3% in resistance, and the flow's
  extraction with the kit's via resistances set, as sign-off sets them, left
  the path unchanged. The difference therefore lies in how the delay of those
  long nets is calculated, and it stands only where launch and capture do not
  share the tree.

  Fix: the top's layout stages take the slices' own delays 8% earlier for hold
  (early derate 0.87 instead of 0.95 on the slice instances), about 17 ps at
  FF on their outputs, as the input allowance does for the ports. Sign-off
  reads the views as they are.

Clock root
  The tree builder puts the core clock's root buffer ahead of the top's clock
  multiplexer, together with the slices' clock pins, while ``scan_clk0``
  reaches the multiplexer's other input straight from its port. The top's
  functional registers therefore stand 63 ps later than its shift registers at
  SS. Two trials took the multiplexer's functional input off the clock port
  while the trees were built and joined it to the port after:

  .. code-block:: text

     R20 slice views, clock tree stage, SS         R20 layout   input at the port
     top registers on clk, mean insertion             480.2 ps      424.6 ps
     top registers on scan_clk0                       417.5 ps      410.5 ps
     slice clock pins on clk                 211.5 to 224.0 ps      252.8 ps
     slices' registers against the top's registers   3.7 ps late    88 ps late
                                                     to 8.8 early

  With the multiplexer off its tree, the tree builder balanced the four slice
  pins alone, through five buffers from the west edge, at 253 ps. A second
  build of that net alone, without the slices' insertion, gave 255 ps, and a
  buffer of its own at the port for each slice pin 272 ps. The slices' pins can
  only be delayed, not made earlier, so the functional clock of the slices and
  the top would stand 88 ps apart. Release 1.2 keeps release 1.1's clock
  root.

  That change would not have narrowed shift phase 0 either, since phase 0 is
  ``scan_clk0`` alone, whose way to the multiplexer holds no buffer. Its
  derated spread is set by the top's own tree: its shift registers spread over
  about 40 ps at SS, and the 5% derates on arrivals near 430 ps add about
  60 ps, as run R18 found. Slice 0's shift clock pin is already judged on the
  phase's spread.

Recorded figures
----------------

The release run compares its figures with ``signoff.csv`` and cannot record
them, so the chosen layout was signed off and recorded first, in a copy of
R20's build rebuilt to the final stage at eight threads. The slice's whole
sign-off run, with ``--record``, ended in SIGNOFF PASS (29 passed, setup
+90.0 ps, hold +8.3 ps). The top's figures came from ``signoff run
signoff/rtu.toml -j 14 --only
size,placement,routing,slack,constrained,exceptions,levels,power --record``
in an output folder of its own (52 minutes):

.. code-block:: text

   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  slack        84 of 84 items passed, 1295 s
   PASS  exceptions   3 of 3 items passed, 2440 s
   PASS  constrained  33 of 33 items passed, 2444 s
   PASS  routing      6 of 6 items passed, 3121 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=13331 ... cell_area_um2=3167.7 wire_length_um=8.2909e+05
     power_mw=203.18 period_ns=1.176 setup_slack_ns=0.016253 hold_slack_ns=0.008421

Each trial's figures were read from the flow's reports and the cell-growth
script's tables. The release run's record has the sign-off command's verdicts,
the own checks and the flat timing of the chosen layout.
