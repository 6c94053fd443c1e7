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

The routed top level of run R20 (`make doc-images`), drawn as a floorplan
without wires: the four slices as blocks, the node data and tag SRAMs at the
north end of the center column, and the density of the top's cells, most of
them in the center column, the channels and the south band of port registers
under the wide ports.

## Status

Release 1.1 is signed off (see Release 1.1 below). It recovers most of the
cells that layout added to the top in release 1.0 by repairing hold at its
causes (`runs/r18_hold_causes.rst`), with the RTL and the testbench unchanged.
In run R20 the sign-off command ends in SIGNOFF PASS for `rtu_slice` and for
`rtu` with the release bars: every mode at SS, TT and FF, DRC, LVS, IR drop,
the design review's faults and the comparison with the recorded figures.
Every own check of the routed unit passes in the same run: flat timing across
the hierarchy, static IR drop of both levels at 1.25 times peak power, the
targets check, the four-state simulation, the scan shift simulation of both
routed netlists, the layout tool's placement check of both levels in all four
modes, and memory BIST of all 39 macros on the routed netlists.
`signoff/pending` is empty. What stays open is listed under Open items and
known limits: five surviving mutants, one of them for want of a test, the
derated shift skew of phase 0, and two setup targets of this release that the
top's ring inputs miss.

The RTL is frozen. The slice outline is 149.04 x 129.60 um, sized at 54% from
the frozen RTL's synthesis, and the top outline is 415.584 x 319.680 um.

Unless a row names another source, every figure below comes from run R20:
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of commit
`c2f4cc6` with an empty build folder. It rebuilt both levels from the RTL to
GDS, ran the project's own checks of the routed unit and then the sign-off
command on the slice and on the top. Its record is `runs/r20_release.rst`, and
the command's lines are in `runs/excerpts/`. Every run at eight threads
repeats the same layout cell for cell: the slice is that of release 1.0 (run
R17), and the top that of trial 4 of run R18. The top's recorded figures in
`runs/signoff.csv` were renewed for this layout by runs R19 (cell area and
power) and R20 (slack and wire length).

| target (specification) | limit | R20, release 1.1 | R17, release 1.0 |
| --- | --- | --- | --- |
| core clock, setup in every mode, SS, TT and FF | no negative slack at 1.176 ns | slice +79.9 ps, top +11.1 ps (sign-off); unit flat +7.7 ps at SS (`make flat-timing`) | slice +79.9 ps, top +23.5 ps; flat +12.2 ps |
| hold in every mode, SS, TT and FF | no negative slack | slice +7.0 ps, top +5.5 ps at FF (sign-off); unit flat +8.1 ps at FF, +12.2 ps at the top's ends | slice +7.0 ps, top +22.0 ps; flat +8.1 ps |
| clock slew at the registers | at most 60 ps at TT | slice 43.9 ps, top 43.5 ps | slice 43.9 ps, top 38.4 ps |
| throughput, coherent workload | at least 3.4 tests a cycle | 3.558 (bench run `+test=workload`) | 3.558 |
| result to bin | at most 7 cycles | 6 cycles in every slice, into a new and an existing bin (`make targets`) | 6 cycles |
| memory BIST on the final netlist | passes | all 39 macros pass on the routed netlists of both levels, and a fault planted in the slice 2 directory's model fails that macro alone (`make bist-sim`, `make bist-sim-self-test`); the gate-level bench runs pass at both levels (sign-off) | the same |
| slice cells (estimate) | about 25,000 | 28,265 standard cells at synthesis, 33,985 routed | the same |
| top cells (estimate) | about 14,000 | 13,331 standard cells at synthesis, 23,945 routed | 13,331 and 31,471 |
| unit cells (estimate) | about 114,000 | 126,391 standard cells at synthesis, 159,885 routed (four slices and the top) | 126,391 and 167,411 |
| slice utilization | 54% | 53.9% at sizing; 57.4% as cells and macros over the core after routing | the same |
| top outline | about 1.3:1 | 415.6 x 319.7 um (1.30:1) | the same |
| channels between slices | at most 12 um | 8.64 um (floorplan) | the same |
| SLVT share | at most 35% | 0% at both levels (`make targets`) | 0% |
| scan chains | at most 500 flops, one phase each | 141 chains: slice 292 to 293 flops, top core 321 to 322, ring 99, each on one shift clock (`make targets`) | the same |
| shift skew within a phase | at most 100 ps | 44.2 ps at SS in phase 0, 32.2 ps in phases 1 to 3, nominal, flat; 106.4 ps in phase 0 with the 5% derates on each arrival (`make flat-timing`) | 42.2 ps; 107.9 ps derated |
| static IR drop, func, sum of levels | at most 3% at 1.25 times peak | 0.573% on VDD, 0.587% on VSS (`make ir-drop`) | 0.526% and 0.587% |
| static IR drop, func, slice's share | 0.5% at 1.25 times peak | 0.161% on VDD, 0.157% on VSS | the same |
| static IR drop, func, top's share | 2.5% at 1.25 times peak | 0.411% on VDD, 0.430% on VSS | 0.364% and 0.430% |
| static IR drop, shift, sum of levels | at most 3% at 1.25 times peak | 0.250% on VDD, 0.278% on VSS | 0.240% and 0.248% |
| static IR drop at measured power | slice 0.4%, top 2.0% | slice 0.264% / 0.248%, top 0.734% / 0.806% (sign-off) | top 0.735% / 0.806% |
| power, full-bins window | | slice 45.1 mW, unit 203.4 mW (sign-off) | unit 204.0 mW |
| mutants caught | 26 of 30, 14 of 20 in control | slice 29 and 20, top 27 and 19 | slice 29 and 20, top 27 and 19 |
| coverage | 90% of lines and branches | slice 98.6% and 98.8%, top 98.6% and 98.7% | top 98.6% and 98.7% |
| DRC, LVS | clean | clean at both levels (sign-off) | clean |

The targets of release 1.1 for the top (`runs/r20_release.rst` has the
before-and-after table with the clocks, power and wire lengths):

| target of release 1.1 | aim | R20 | R17 |
| --- | --- | --- | --- |
| top hold buffers | at most 3,600 | 1,828 | 7,286 |
| cells that layout adds to the top | at most 14,000 | 10,638 | 18,157 |
| cells that layout adds to the slice | no growth | 5,922 | 5,922 |
| least hold slack at FF | at least the plan's margin of 5 ps | slice +7.0, top +5.5, flat +8.1 ps | +7.0, +22.0, +8.1 ps |
| least setup slack at SS | at least R17's | slice +79.9, top +11.1, flat +7.7 ps: met at the slice, missed at the top and flat (see Open items) | +79.9, +23.5, +12.2 ps |
| derated spread of shift phase 0 | within 100 ps if the tree allows | 106.4 ps, missed (see Open items) | 107.9 ps |

The cell counts are standard cells on one basis: the synthesized netlist
without its macros, and the routed netlist without taps and fillers. Layout
adds to the top 1,828 hold buffers (R17: 7,286), 8,372 repeaters and repair
buffers (10,414), 299 clock tree cells (332) and 116 scan link buffers (112),
and to the slice the 5,922 cells of release 1.0; `runs/excerpts/r20_cell_growth.txt`
splits them by class, step, end and net group.

IR maps at 1.25 times peak power of the worse rail in each case (func above,
shift below; top left, slice right), written by `make ir-drop` on run R20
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
    issue. This is a missing test.
  - Top 8: the condition that alternates the spare directory way inverted.
    Only which way a node takes when both ways are busy changes, so rays may
    share bundles differently; the specification leaves that choice free, and
    no test demands one.
  - Top 99 (control): the wait counter of a node request counts wrongly, so a
    request is taken as slow earlier. The counter only steers which ready bin
    and prefetch go first, which the specification leaves free; no test.
- Two setup targets of release 1.1 are missed: the top's and the flat unit's
  least setup slack at SS stay under R17's (+11.1 against +23.5 ps and
  +7.7 against +12.2 ps). Both are the ring inputs in capture
  (`ring_in_addr[10]` to `u_ring_node.request_word[2]`), whose budget is half
  the period and which carry the hold delay that the flat unit's port
  reference asks for. Three trials missed them (R18, trials 3 to 5), and the
  release takes the one with the most margin in the flat unit.
- The shift skew limit is judged on the nominal spread of each shift clock's
  arrival. With the 5% derates on each arrival, phase 0 spreads over
  106.4 ps at SS: the top's own shift registers spread over about 40 ps at
  SS, and the derates on arrivals near 430 ps add some 60 ps. The sign-off
  command does not measure skew across the hierarchy.
- The top's input ports still take most of its hold buffers (1,442 before
  registers, 207 before the slices' scan inputs): the ports count from the
  mean clock arrival, and sign-off credits no common clock path between a
  port's reference register and the register that takes it, so the 5%
  derates of the tree stand in every port's hold check.
- The slice keeps the layout of release 1.0, whose stages still estimate
  wires from the kit's fitted values and pad hold past their margin; the
  recovery of release 1.1 is applied to the top alone.
- The SRAMs have only typical timing views, so every path through them is an
  estimate at SS and FF; the sign-off command says so in its notes.
- The layout flow extracts with the kit's one set of RC rules, so its slow,
  typical and fast SPEF files hold the same parasitics.
- The sign-off configuration's cell ceilings are twice each level's estimate.
  The table above compares the counts with the specification's estimates:
  the unit is 47% over its estimate after routing, and 11% over at synthesis.
- CI took 13 minutes on commit `c2f4cc6`, within its aim of 20. Its
  longest group is the top's bench with coverage and mutants.

## Release 1.1

Release 1.1 is commit `c2f4cc6` (tag `v1.1`), the first change after release
1.0: a recovery of the top's hold buffers and repeaters at their causes, with
the RTL and the testbench as they were. The top's stages estimate wires from
the extraction rules, keep delay cells for hold repair, leave hold alone at
the clock tree, repair it only at the ends that miss the plan's margins and
only up to them, and place slice 0's shift clock pin on the spread of phase 0
(`doc/plan.rst`, Hold margins; `runs/r18_hold_causes.rst`). Run R20, `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of it with an
empty build folder, ended in SIGNOFF PASS for `rtu_slice` and for `rtu` with
the release bars, and every own check passed. The hand-off views come from
that run's build (`make handoff RUN=R20`, read back by `make handoff-check`),
in the same set as release 1.0, with a manifest of run, commit and checksums
(`runs/excerpts/r20_handoff_manifest.txt`). The slice's SPEF files equal release
1.0's byte for byte; its other views have the same sizes but other
checksums, since the text views name the run and commit in their headers. Commits after the release change only documents and records.

## Release 1.0

Release 1.0 is commit `5e455e1` (tag `v1.0`), signed off by run R17
(`runs/r17_release.rst`), and still builds from its commit. Its figures stand
beside release 1.1's in the table above.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the project's own checks, the testbench on both levels through the
sign-off command (with coverage, mutants and the throughput goal at the top),
the four-state check and the latency check, the slice through placement with
its equivalence proof and scan shift simulation, the top's synthesis, the
floorplan and scan check and the early sign-off of both levels, and ends with
a count of passed and failed steps. It runs its three groups of steps side by
side (`scripts/ci.sh`) at the thread count that `.ci/run` pins (`THREADS=4`).
A clean checkout of commit `c2f4cc6` passed it in 13 minutes (762 s, 14
of 14 steps), beside the 5-minute read-back of the hand-off views.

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
