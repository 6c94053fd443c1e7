# Frauenfeld-RTU

Frauenfeld-RTU is the ray traversal unit of a mobile GPU's ray-tracing core.
It takes rays from the shader core, gathers rays that visit the same node of
a bounding volume hierarchy into bins of up to 16, and sends each full bin as
a bundle to the intersection unit, one ray a cycle on each of four lanes. The
top level `rtu` holds four copies of the hardened partition `rtu_slice`
(256 rays and 64 bins each), a 512-node BVH node cache filled over AXI4, the
ray dealer, the retirement merge, the register ring node and the memory BIST
controller, with 39 SRAM macros in all. It is built in ASAP7 for an 850 MHz
core clock with full scan on four shift clocks a quarter period apart.

<img src="doc/images/rtu_routed.png" width="520" alt="Top level after routing, with its placement density">

The routed top level of run R23 (`make doc-images`), drawn as a floorplan
without wires: the four slices as blocks, the node data and tag SRAMs at the
north end of the center column, and the density of the top's cells, most of
them in the center column, the channels and the south band of port registers
under the wide ports.

## Status

Release 1.2 (commit `bd6b0bb`, run R23) is the signed-off release. Run R23,
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of that
commit with an empty build folder, ended in SIGNOFF PASS for `rtu_slice`
(30 checks passed) and for `rtu` (31 passed) with the release bars, among
them every mode at SS, TT and FF, the electrical checks, DRC, LVS, IR drop,
the design review's faults and the comparison with the recorded figures.
Every own check of the routed unit passed in the same run: flat timing
across the hierarchy, static IR drop of both levels at 1.25 times peak power,
the targets check, the four-state simulation, the scan shift simulation of
both routed netlists, the layout tool's placement check of both levels in
all four modes, and memory BIST of all 39 macros on the routed netlists.
`signoff/pending` is empty. Its hand-off views come from `make handoff
RUN=R23`, read back by `make handoff-check` (both PASS).

Release 1.2 recovers the cells that layout added to the slice by repairing
hold at its causes, as release 1.1 did at the top, times the top's inputs and
slice outputs for hold as the flat unit and sign-off do
(`runs/r21_slice_causes.rst`), and keeps 20% of each slew limit in hand in
the top's repairs (`runs/r22_release.rst`), with the RTL and the testbench
unchanged. Three of its own targets are missed, each listed under Open items
and known limits: the top's hold buffers (1,885 against 1,828), the flat
unit's setup at SS (+11.4 against +12.2 ps) and phase 0's derated shift
spread (109.2 against 100 ps).

The RTL is frozen. The slice outline is 149.04 x 129.60 um, sized at 54% from
the frozen RTL's synthesis, and the top outline is 415.584 x 319.680 um.

Unless a row names another source, every figure below comes from run R23 on
commit `bd6b0bb`. It rebuilt both levels from the RTL to GDS, ran the
project's own checks of the routed unit and then the sign-off command on the
slice and on the top. Its record is `runs/r23_release.rst`, and the command's
lines are in `runs/excerpts/r23_*`. The recorded figures in
`runs/signoff.csv` are those of run R21's layout; R23's lie within their 2%.

| target (specification) | limit | R23, release 1.2 | R20, release 1.1 |
| --- | --- | --- | --- |
| core clock, setup in every mode, SS, TT and FF | no negative slack at 1.176 ns | slice +90.0 ps, top +23.7 ps (sign-off); unit flat +11.4 ps at SS (`make flat-timing`) | slice +79.9 ps, top +11.1 ps; flat +7.7 ps |
| hold in every mode, SS, TT and FF | no negative slack | slice +8.3 ps, top +11.6 ps at FF (sign-off); unit flat +8.2 ps at FF | slice +7.0 ps, top +5.5 ps; flat +8.1 ps |
| clock slew at the registers | at most 60 ps at TT | slice 48.8 ps, top 47.5 ps | slice 43.9 ps, top 43.5 ps |
| slew at every pin | within the libraries' limits | met at both levels (sign-off) | met |
| throughput, coherent workload | at least 3.4 tests a cycle | 3.558 (bench run `+test=workload`) | 3.558 |
| result to bin | at most 7 cycles | 6 cycles in every slice, into a new and an existing bin (`make targets`) | 6 cycles |
| memory BIST on the final netlist | passes | all 39 macros pass on the routed netlists of both levels, and a fault planted in the slice 2 directory's model fails that macro alone (`make bist-sim`, `make bist-sim-self-test`); the gate-level bench runs pass at both levels (sign-off) | the same |
| slice cells (estimate) | about 25,000 | 28,265 standard cells at synthesis, 32,709 routed | 28,265 and 33,985 |
| top cells (estimate) | about 14,000 | 13,331 standard cells at synthesis, 23,678 routed | 13,331 and 23,945 |
| unit cells (estimate) | about 114,000 | 126,391 standard cells at synthesis, 154,514 routed (four slices and the top) | 126,391 and 159,885 |
| slice utilization | 54% | 53.9% at sizing; 57.2% as cells and macros over the core after routing | 57.4% after routing |
| top outline | about 1.3:1 | 415.6 x 319.7 um (1.30:1) | the same |
| channels between slices | at most 12 um | 8.64 um (floorplan) | the same |
| SLVT share | at most 35% | 0% at both levels (`make targets`) | 0% |
| scan chains | at most 500 flops, one phase each | 141 chains: slice 292 to 293 flops, top core 321 to 322, ring 99, each on one shift clock (`make targets`) | the same |
| shift skew within a phase | at most 100 ps | 53.3 ps at SS in phase 0, 35.1 ps in phases 1 to 3, nominal, flat; 109.2 ps in phase 0 with the 5% derates on each arrival (`make flat-timing`) | 44.2 ps; 106.4 ps derated |
| static IR drop, func, sum of levels | at most 3% at 1.25 times peak | 0.601% on VDD, 0.612% on VSS (`make ir-drop`) | 0.573% and 0.587% |
| static IR drop, func, slice's share | 0.5% at 1.25 times peak | 0.161% on VDD, 0.157% on VSS | 0.161% and 0.157% |
| static IR drop, func, top's share | 2.5% at 1.25 times peak | 0.439% on VDD, 0.455% on VSS | 0.411% and 0.430% |
| static IR drop, shift, sum of levels | at most 3% at 1.25 times peak | 0.226% on VDD, 0.243% on VSS | 0.250% and 0.278% |
| static IR drop at measured power, worse rail | slice 0.4%, top 2.0% | slice 0.264%, top 0.806% (sign-off) | the same |
| power, full-bins window | | slice 45.2 mW, unit 203.2 mW (sign-off) | slice 45.1 mW, unit 203.4 mW |
| mutants caught | 26 of 30, 14 of 20 in control | slice 29 and 20, top 27 and 19 | slice 29 and 20, top 27 and 19 |
| DRC, LVS | clean | clean at both levels (sign-off) | clean |

The targets of release 1.2 (`runs/r23_release.rst` has the before-and-after
table with the clocks, power, leakage and wire lengths):

| target of release 1.2 | aim | R23 | R20 |
| --- | --- | --- | --- |
| slice hold buffers | at most 1,200 | 710 | 1,632 |
| cells that layout adds to the slice | at most 5,000 | 4,737 | 5,922 |
| top hold buffers | no growth | 1,885: missed by 57 (see Open items) | 1,828 |
| cells that layout adds to the top | no growth | 10,356 | 10,638 |
| unit routed standard cells | at most 156,200 | 154,514 | 159,885 |
| negative slack, every mode, SS, TT and FF | none at either level or flat | none | none |
| least hold slack at FF | at least the plan's 5 ps | slice +8.3, top +11.6, flat +8.2 ps | +7.0, +5.5, +8.1 ps |
| least setup slack at SS | slice +79.9, top +23.5, flat +12.2 ps | slice +90.0, top +23.7, flat +11.4 ps: missed flat by 0.8 ps | +79.9, +11.1, +7.7 ps |
| derated spread of shift phase 0 at SS | at most 100 ps | 109.2 ps: missed (R22: 96.0 ps) | 106.4 ps |
| clock insertion at SS / FF, top `clk` | reported | 468.7 / 290.9 ps | 496.6 / 304.0 ps |
| clock insertion at SS / FF, top `scan_clk0` | reported | 420.2 / 264.7 ps | 432.7 / 267.9 ps |
| leakage, top / slice / unit | reported | 0.391 / 1.169 / 5.07 mW | 0.391 / 1.172 / 5.08 mW |
| routed wire length, slice / top | reported | 378,986 / 833,921 um | 379,305 / 838,087 um |

The cell counts are standard cells on one basis: the synthesized netlist
without its macros, and the routed netlist without taps and fillers. Layout
adds to the slice 710 hold buffers (R20: 1,632), 3,013 repeaters and repair
buffers (3,120), 599 clock tree cells (599) and 178 scan link buffers (459),
and to the top 1,885 hold buffers (1,828), 8,149 repeaters and repair buffers
(8,372), 228 clock tree cells (299) and 83 scan link buffers (116);
`runs/excerpts/r23_cell_growth.txt` splits them by class, step, end and net
group.

IR maps at 1.25 times peak power of the worse rail in each case (func above,
shift below; top left, slice right), written by `make ir-drop` on run R23
and copied by `make doc-images`:

![IR map, top, func](doc/images/ir_rtu_func_VSS.png) ![IR map, slice, func](doc/images/ir_rtu_slice_func_VDD.png)

![IR map, top, shift](doc/images/ir_rtu_shift_VSS.png) ![IR map, slice, shift](doc/images/ir_rtu_slice_shift_VDD.png)

### Open items and known limits

- Mutants that the bench does not catch, from the sign-off command's draws
  (the slice's 30 and 20, the top's 30 and 20 over the whole unit):
  - Slice 11: the directory wrapper's BIST read enable also on BIST write
    cycles (`rtl/common/rtu_rf_64x64.sv`). It changes no port's value or
    cycle. The BIST engine raises its check only in the cycle after a read
    (`check <= ce & ~we` in `rtu_bist_engine.sv`), so the fail flag sees the
    same pending read, and the extra reads change only the macro's read data
    during BIST, which the lookup stage uses only in the cycle after a read of
    its own. This is argued from the RTL; no formal proof was run.
  - Top 17: the clock at the clock gate of bin 62's node and round stamp in
    slice 1 inverted. It changes no port's value or cycle in the RTL: the
    stamp takes the same values half a cycle earlier, in a cycle in which the
    bin is neither open nor ready and nothing reads it. In a netlist it would
    be a half-cycle path, which only timing sees. Argued from the RTL.
  - Top 25: one bit of the round-robin pick among a slice's ready bins stuck
    at 1. The specification fixes that issue picks among the ready bins
    round-robin, and the bench does not check the order in which ready bins
    issue. This is a missing test, which waits for a release in which the
    testbench may change.
  - Top 8: the condition that alternates the spare directory way inverted.
    Only which way a node takes when both ways are busy changes, so rays may
    share bundles differently; the specification leaves that choice free, and
    no test demands one.
  - Top 99 (control): the wait counter of a node request counts wrongly, so a
    request is taken as slow earlier. The counter only steers which ready bin
    and prefetch go first, which the specification leaves free; no test.
- Three targets of release 1.2 are missed (`runs/r23_release.rst`, Targets
  missed):
  - The top keeps 1,885 hold buffers against release 1.1's 1,828 (R22:
    1,860, before the slew margin). The 348 or so buffers behind the slices'
    outputs pay for the hold that sign-off times about 14 ps shorter there
    than the layout's own timing (R21); which ends took the 25 new ones was
    not compared. The cells that layout adds to the top fell to 10,356.
  - The flat unit's least setup at SS is +11.4 ps against R17's +12.2 ps, on
    the top's own worst path (`ring_in_addr[2]` in capture, half-period
    budget), where flat timing puts the clocks 7.6 ps less favourably than
    the top's sign-off (+23.7 ps); that clock difference was not traced.
  - Phase 0's derated shift spread at SS is 109.2 ps against 100 ps (nominal
    53.3 ps). The top's shift registers arrive over 47.2 ps at SS after the
    slew-margin rebuild, and the 5% derates on arrivals near 420 ps add about
    56 ps. The best figure, 96.0 ps, came from R22's top, which failed
    sign-off's slew check; R21's tree rooted at the multiplexer left the
    slices' clock pins 88 ps late. The flat check judges the nominal spread.
- The top's clock root stays as in release 1.1: the core clock passes its
  root buffer before the top's clock multiplexer and the shift clock does not,
  so the top's functional registers stand about 50 ps after its shift
  registers at SS (468.7 against 420.2 ps).
- The top's input ports still take most of its hold buffers (1,222 before
  registers, 231 before the slices' scan inputs): the ports count from the
  mean clock arrival, and sign-off credits no common clock path between a
  port's reference register and the register that takes it, so the 5%
  derates of the tree stand in every port's hold check.
- The slice is placed and its clock tree built on the kit's fitted wire
  values, as in release 1.1; its later stages estimate from the extraction
  rules. Read before the tree, the rules made the tree builder give the slice
  a tree with twice the spread at FF (R21).
- The SRAMs have only typical timing views, so every path through them is an
  estimate at SS and FF; the sign-off command says so in its notes.
- The layout flow extracts with the kit's one set of RC rules, so its slow,
  typical and fast SPEF files hold the same parasitics.
- The sign-off configuration's cell ceilings are twice each level's estimate.
  The table above compares the counts with the specification's estimates:
  the unit is 36% over its estimate after routing, and 11% over at synthesis.
- CI took 10 minutes (607 s, 14 groups passed) on commit `3c11e1d`, within its aim of 20. Its
  longest group is the top's bench with coverage and mutants.

## Release 1.2

Release 1.2 is commit `bd6b0bb`, signed off by run R23
(`runs/r23_release.rst`), with the RTL and the testbench as in release 1.1.
The slice's stages keep the delay cells for hold repair, repair hold only at
the ends that miss the plan's margins and only up to them, estimate from the
extraction rules after the clock tree, aim the last repair's setup at release
1.1's slack, and buffer only scan links longer than 20 um. The top gives its
ring inputs 10 ps of hold allowance instead of 20 ps, keeps 20 ps at its
other functional inputs, times the slices' outputs 8% earlier for hold, as
sign-off times them (`doc/plan.rst`, Hold margins;
`runs/r21_slice_causes.rst`), and keeps 20% of each slew limit in hand in its
repairs, since sign-off read three long nets' slew 15% over the flow's in run
R22 (`runs/r22_release.rst`). Its hand-off views (`make handoff RUN=R23`,
read back by `make handoff-check`) are the delivered ones, and
`doc/integration.rst` gives their figures.

## Release 1.1

Release 1.1 is commit `c2f4cc6` (tag `v1.1`), signed off by run R20
(`runs/r20_release.rst`), and still builds from its commit. It recovered the
top's hold buffers and repeaters at their causes (`runs/r18_hold_causes.rst`).
Its figures stand beside run R23's in the tables above.

## Release 1.0

Release 1.0 is commit `5e455e1` (tag `v1.0`), signed off by run R17
(`runs/r17_release.rst`), and still builds from its commit.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the project's own checks, the testbench on both levels through the
sign-off command (with coverage, mutants and the throughput goal at the top),
the four-state check and the latency check, the slice through placement with
its equivalence proof and scan shift simulation, the top's synthesis, the
floorplan and scan check and the early sign-off of both levels, and ends with
a count of passed and failed steps. It runs its three groups of steps side by
side (`scripts/ci.sh`) at the thread count that `.ci/run` pins (`THREADS=4`).
A clean checkout of commit `6cf6b38` passed it in 17 minutes (997 s, 14
of 14 steps), with the release run beside it on the same machine.

Other targets:

| target | what it does |
| --- | --- |
| `make model` | rewrites the test inputs in `tests/cases/` from the reference model and runs its self-test |
| `make place LEVEL=rtu_slice` | synthesis, floorplan, scan flop swap, pins, power grid and placement with scan stitching |
| `make final LEVEL=rtu_slice` | clock tree, global and detailed routing, final database, SPEF, GDS and picture |
| `make abstract LEVEL=...` | the level's LEF and its slow, typical and fast timing views, each written in a session of its own; for the slice also one view a mode |
| `make check LEVEL=...` | the layout tool's check of the placed level in each mode, the top against the slice's view of that mode |
| `make handoff RUN=Rnn` | gathers each level's GDS, netlist, LEF, Liberty, SPEF, scan chains and SDC and the IR maps under `build/handoff`, with a manifest that names the run and commit |
| `make handoff-check` | reads every hand-off view back: GDS in KLayout, LEF and Liberty in OpenROAD, chains against the netlists, each mode's timing at SS in OpenSTA |
| `make scan-sim LEVEL=... [SCAN_STAGE=final]` | shifts a random stream through every scan chain of the placed (or routed) netlist |
| `make flat-timing` | times the unit flat, the top with the four routed slices in place, in every mode at SS, TT and FF, with the shift skew of each phase |
| `make ir-drop` | static IR drop of both levels in the func and shift cases at 1.25 times peak power, their sums and the IR maps |
| `make targets` | result-to-bin latency, SLVT share, utilization and scan chains of the routed design |
| `make xcheck` | the short four-state simulation in which no control output may be unknown after reset |
| `make bist-sim` | memory BIST of all 39 macros through the register ring on the routed netlists of the unit |
| `make cell-growth` | the cells that layout added to each level, by class, step, end and net group, and the worst paths of each level's sign-off |
| `make estimate-check LEVEL=... STAGE=... WIRES=...` | every register's clock arrival and every end's hold slack of one stage on estimated or extracted wires, which `scripts/estimate_compare.py` compares |
| `make signoff [SIGNOFF_FLAGS=--release]` | rebuilds every level, runs the project's own checks above beside the slice's sign-off, then the top's sign-off and the cell-growth record; it passes only on SIGNOFF PASS at both levels (`scripts/signoff.sh`) |

Each of the project's own checks has a `-self-test` target (for example
`make flat-timing-self-test`) that feeds it bad inputs, which must fail.

`tests/run_bench.sh` runs the bench alone in the simulator.

## What you need

- The installed `signoff` command, which is the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools that `tools/` names;
  `tools/README.rst` lists their versions and which tool runs each step.
- OpenROAD (pictures), KLayout (GDS merge), ImageMagick (the README's
  pictures), Verilator, Python 3 and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME`.

## Where things are

| folder | contents |
| --- | --- |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the design review table and the integration notes |
| `rtl/` | SystemVerilog, one module per file: `common/` (wrappers, synchronizers, BIST engine), `slice/`, `top/` |
| `models/` | simulation models of the six SRAM macros |
| `model/`, `tb/`, `tests/` | reference model, testbench, test inputs and own checks |
| `constraints/` | SDC of each level and mode |
| `flow/`, `tools/`, `Makefile` | the layout flow, one script a stage, and the tool layer |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tests/faults/` | the design review's cases brought back as deliberate faults, each of which a named bench run must catch |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs and a record of each run that decided something |
