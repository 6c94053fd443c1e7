R18: causes of the top's hold buffers and repeaters, and the trials that fix them
================================================================================

Release 1.0 (run R17) added 18,157 cells to the top in layout, 136% of its
synthesized cells, against 21% at the slice. Of them 7,286 are hold buffers,
and the hold ends behind them kept a median slack of 65 to 104 ps at FF,
against repair margins of 20 to 25 ps. This record finds the causes on R17's
own databases and shows two trials of the fixes on R17's placement inputs.
The slice is left as released.

The measurements come from ``flow/estimate_check.tcl``, which opens a stage's
database as the stages do, times it on the kit's fitted wire values, on
estimates from the extraction rules or on the extracted files, and writes
every register's clock arrival and every end's hold slack with the start of
its worst path. ``make estimate-check LEVEL=rtu STAGE=8_groute
WIRES=kit_global`` (and ``kit_placement``, ``rules_placement``,
``rules_global``, ``spef``) runs it on a build, and
``scripts/estimate_compare.py`` sets the results against the extracted ones.
Every figure below names the database and the wires that gave it, and every
slack is the least over the constraints of all modes at SS and FF unless it
says otherwise.

Estimated clock wires
---------------------

The stages estimate wires from the kit's fitted values (``setRC.tcl``), which
were fitted to other designs. On the top's long clock wires they are far from
the extraction:

.. list-table:: Top register clock arrival, estimate less extraction, on R17's databases, at FF (SS)
   :header-rows: 1

   * - database and wires
     - mean (ps)
     - spread, one sigma
     - largest
   * - tree stage, kit's values on the placement
     - +24.8 (+34.4)
     - 2.5 (3.3)
     - +34.4 (+45.0)
   * - global route, kit's values
     - +42.1 (+52.5)
     - 8.2 (10.3)
     - +78.3 (+99.5)
   * - global route, extraction rules
     - +2.1 (+3.2)
     - 1.0 (1.6)
     - +5.2 (+7.0)
   * - routed layout, extraction rules on the placement
     - -1.2 (-1.1)
     - 2.5 (3.2)
     - +3.1 (+4.5)

On global routes the kit's values put the top's registers 42 ps late and
spread them over 83 ps (325.6 to 409.2 ps at FF), against 49 ps once
extracted, and slice 3's clock pin at 193.1 ps against 155.3 ps extracted
(155.4 ps from the rules). That stage's repair found 2,317 ends under its
margin and inserted 5,058 hold buffers. The tree stage before it inserted
1,888, on the placement with the clock 25 ps late.

Delay cells in setup repair
---------------------------

R17's stages freed the delay cells (``HB1xp67`` to ``HB4xp67``) for hold
repair, and setup repair took them too: at the tree it resized 8,089 cells
down, 3,206 repeaters and port buffers among them into ``HB1xp67``, where
they still stood at the end (3,520 by then). None counts as a hold buffer,
but each pads hold and takes setup slack. Two of R17's routed paths at FF,
functional mode:

.. code-block:: text

   u_slice3/bnd_ray[13] -> g_lane[3].u_lane.bnd_ray[13]/D, hold slack +82.1 ps
     207.5  353.8 v u_slice3/bnd_ray[13] (rtu_slice)
      17.4  371.2 v load_slew11841/Y (BUFx10_ASAP7_75t_R)
      44.4  415.6 v rebuffer8183/Y (HB1xp67_ASAP7_75t_R)
     capture clock 318.6, uncertainty 10.0, library hold time 5.0

   nf_rdata[167] -> u_node_cache.fill_data[167]/D, hold slack +57.9 ps
       8.7  286.8 v nf_rdata[167] (in)
      56.2  343.0 v rebuffer131/Y (HB1xp67_ASAP7_75t_R)
      40.0  383.0 v rebuffer132/Y (HB1xp67_ASAP7_75t_L)
     capture clock 318.7, uncertainty 10.0, library hold time 0.8

Padding past the margin
-----------------------

The layout tool's hold repair, left to its default, also pads ends that meet
the margin. On the first trial's global routes (below), before hold repair,
the ends that start at a slice output had a median hold slack of 59.8 ps and
94 of 1,350 under the 15 ps margin, yet every one of them came out with at
least 68.2 ps. The end of the first sample above had 60.3 ps and still got a
delay cell (``hold14756``). The same repair on the same database left 1,376 hold
buffers in the design with ``-hold_missed_only`` and 3,601 without it.

Causes ruled out
----------------

* Paths that only the constraints of all modes at once hold: on R17's routed
  top, every end's hold slack under them equals the least over the four mode
  constraints within 2 ps (``func``, ``shift``, ``capture``, ``mbist``, each
  timed on its own), in every class of end.
* The slice's fast view against the slice's routed clock: the view's clock
  tree paths (137.96 to 165.10 ps at the smallest slew) bracket the slice's
  routed register arrivals (143.8 to 163.2 ps, mean 151.7 ps), and each corner's
  view is written in a session of its own. On the ends out of the slices the
  flat unit finds more hold slack than the view-based top (trial 2: 18.5 ps
  flat against 8.1 ps at the top's sign-off).
* Constraints read before the wires: the port budgets count from a reference
  register that the constraints pick when they are read. On R17's routed top
  the register picked before the wires were loaded lies 1.4 ps (FF) and 2.9 ps
  (SS) from the mean on the extracted wires, so this costs little. The stages
  now read the constraints again after each estimate all the same.

Causes that remain at the top, not changed here
-----------------------------------------------

* Input ports to top registers: the ports count from the mean register
  arrival, and the registers that take them are clocked 15 ps before it on
  average at FF (trial 2), which 985 hold buffers pay for, ending at a median
  27.5 ps. The top's tree spreads its registers over 51 ps at SS, most of it
  between the branches behind clock gates (the tree builder warns that ``clk``
  reaches a gate 152 ps before its last register).
* Scan ports to the slices' scan inputs: ``scan_clk1`` to ``scan_clk3`` clock
  no register of the top, so their port budgets count from the ideal clock,
  and the 314 hold buffers at the slices' ``scan_in`` pins cover the slices'
  own insertion of about 240 ps at SS.
* Repeaters on slice pins: behind the outputs of slices 1 and 3 stand 637 and
  731 repeaters, against 223 and 188 behind slices 0 and 2, because their lane
  pins face the south band from 139 and 156 um away on average (354 and 364 of
  their 423 output pins reach a load over 100 um away). Each slice input is
  driven by a repeater (1,901 of the 3,008). The slices' pins and the
  floorplan stay as released.
* Output port buffers: 1,511 are the buffer at each switching output port that
  sign-off asks for.

Repeaters and the wire values
-----------------------------

The kit's fitted signal values (32.3 ohm/um and 0.173 fF/um) are an average of
the lower layers. R17's routed top carries 67% of its wire on M4 to M7 (12 to
20 ohm/um), and its long port and slice nets take those. On the routed top,
the placement estimate of the port paths' setup slack was 19.2 ps pessimistic
at the median with the kit's values and 6.3 ps with the rules. Placement with
estimates from the rules put in 4,889 repeaters instead of 6,561 (output ports
424 instead of 1,093, input ports 468 instead of 745, slice pins 2,120 instead
of 2,450).

Fixes
-----

All go into the top's stages in one change; the slice keeps release 1.0's
settings and rebuilt to the same layout, byte for byte:

* Estimates at every stage of the top follow the extraction rules, placement
  included, so repeaters are planned with the layers that the nets take.
* Delay cells are barred from setup repair and freed only for hold repair,
  and on the extracted wires.
* The clock tree stage measures each slice's clock pin against the top's
  registers at SS and FF (mean insertion of the top against the pin arrival
  plus the slice's own mean insertion from its final summary) and tries a
  buffer of each size there, keeping one only if it gains 3 ps. In trial 2 the
  gaps were 5.0/15.3 and 3.8/14.2 ps (SS/FF) at slices 0 and 2 and about
  -7.4/0.2 ps at slices 1 and 3. A buffer adds delay at both corners in
  proportion, so none gained 3 ps and none was kept.
* No hold repair at the tree; hold repaired alone after setup on global routes
  to 15 ps and on extracted wires to 10 ps, both only at the ends that miss the
  margin (``doc/plan.rst``, Hold margins). The 15 ps extra of release 1.0 is
  gone.
* The port budgets are timed again once the wires are estimated.
* Slice 0's shift clock pin is judged on the spread of phase 0, which it shares
  with the top's shift registers, and not on the mean (trial 3 on).
* The stages give the top's functional inputs a minimum arrival 20 ps earlier
  than the constraints, for the flat unit's port reference (trial 4 on).

Trials
------

All trials ran the top on the inputs of run R17 (same synthesis, floorplan and
slice views) at eight threads, trials 3 to 5 from trial 1's placement. Trial 1
had the first four fixes without ``-hold_missed_only``, trial 2 had them with
it, trial 3 added the phase-0 rule at slice 0's shift clock pin, trial 4 the
20 ps at the functional inputs, and trial 5 the same with 15 ps. Trial 4 is
release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - trial 1
     - trial 2
   * - hold buffers at the tree / global route / extracted
     - 1,888 / 5,058 / 340
     - 17 / 3,602 / 235
     - 17 / 1,339 / 9
   * - hold buffers in all
     - 7,286
     - 3,854
     - 1,365
   * - cells added by layout
     - 18,157
     - 12,635
     - 10,154
   * - repeaters and repair buffers
     - 10,414
     - 8,348
     - 8,355
   * - routed standard cells
     - 31,471
     - 25,939
     - 23,456
   * - end classes of the hold buffers: port to register, slice output to register, port to slice, shift
     - 2,039 / 2,741 / 374 / 1,573
     - 1,523 / 1,829 / 314 / 96
     - 985 / 91 / 221 / 52
   * - median hold slack at FF behind them, same classes (ps)
     - 65.6 / 103.6 / 84.6 / 36.2
     - 49.5 / 81.3 / 70.9 / 32.1
     - 27.5 / 25.9 / 35.8 / 23.9

.. list-table:: Trials 3 to 5, the flow's own figures after routing and the flat unit's
   :header-rows: 1

   * - figure
     - trial 3
     - trial 4
     - trial 5
   * - routed standard cells at the top
     - 23,559
     - 23,945
     - 23,729
   * - hold buffers
     -
     - 1,828
     -
   * - flow, setup at SS / hold at FF (ps)
     - +11.2 / +10.4
     - +7.3 / +13.1
     - +1.1 / +11.7
   * - flat, setup at SS (ps)
     - +18.1
     - +7.7
     - +4.9
   * - flat, hold at FF, worst / top ends (ps)
     - -1.2 / -1.2, 17 ends fail
     - +8.1 / +12.2
     - +8.1 / -
   * - flat, phase 0 nominal / derated spread at SS (ps)
     - 52.2 / 111.7
     - 44.2 / 106.4
     - 44.3 / 106.5

In trial 3 the flat unit failed hold at FF at 17 input ends (``nf_rdata`` to
``u_node_cache.fill_data`` and ``res_*`` to the lane registers, down to
-1.2 ps), each with about 13 ps in the top's own timing. Over all 1,019 ends
that start at an input port, the flat unit found 14.1 ps less hold slack than
the top alone at the median and at 99% of them, at most 18.4 ps: its port
budgets count from the mean over all registers, which the slices' registers
pull earlier at FF, and from a register in a slice, which shares none of the
top's tree below the clock port. The stages therefore time the top's
functional inputs 20 ps early (trial 4). That delay also takes setup slack
from the ring inputs in capture, whose budget is half the period: trial 4's
worst setup, flat and at the top, is ``ring_in_addr[10]`` to
``u_ring_node.request_word[2]``. Trial 5 gave the inputs 15 ps and came out
worse (+4.9 ps flat), since a change at the tree moves every later step by
some picoseconds. The setup targets of R17 were not met in trials 3 to 5; the
release takes trial 4, which passes both hold and setup with the most margin
in the flat unit.

Trial 2, timed by the sign-off command alone (``--only timing``) and by the
flat unit:

.. code-block:: text

   sign-off, worst setup at SS: func +28.3 ps, capture +25.6 ps, shift +181.0 ps
   sign-off, worst hold: FF func +8.1 ps, shift +9.6 ps; SS capture +10.1 ps
     from u_slice0 (clk) to g_lane[0].u_lane.bnd_ray[75]$_DFF_P_/D, no hold buffer on the way
   flat, func slow   setup +17.74 ps, hold +18.88 ps, boundary hold +90.53 ps
   flat, func fast   hold +8.07 ps (inside slice 2, as in R17), top ends +8.40 ps, boundary +18.48 ps
   flat, capture fast hold +8.00 ps, from nf_rdata[27] to u_node_cache.fill_data[27]

The mbist sessions of that timing run were stopped unfinished, and its other
timing items were not read; the release run judges them.

Phase 0 of the shift clock
--------------------------

In trial 2 the derated spread of shift phase 0 grew from 107.9 ps to 122.8 ps
at SS (nominal 42.2 to 65.5 ps), because slice 0's shift registers stood ahead
of the top's: the balance step had judged that pin on the mean, 9.0 ps early
at SS and 10.2 ps at FF, where the smallest buffer would have left it 10 ps
late at SS. Judged on the phase's spread (trial 3 on), a ``BUFx2`` at
``u_slice0/scan_clk`` brings the spread back to 44.2 ps nominal and 106.4 ps
derated in trial 4. The top's own shift registers spread over about 40 ps at
SS, and the 5% derates on arrivals near 430 ps add some 60 ps, so the derated
spread stays over 100 ps without a tighter tree at the top. The top's shift
registers stand about 63 ps ahead of its functional ones, because the tree
builder put the core clock's root buffer ahead of the clock multiplexer.
