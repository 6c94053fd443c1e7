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

![Top level after detailed routing](doc/images/rtu_routed.png)

The picture (from `make doc-images`) shows the top level after detailed
routing (run R10): the four slices as blocks, the node data and tag SRAMs at
the north end of the center column, and the south band of port registers
under the wide ports.

## Status

Both levels are signed off by the sign-off command: the whole runs R12 of the
slice and of the top end in SIGNOFF PASS, in every mode at SS, TT and FF,
with DRC, LVS and IR drop clean. The design is not yet signed off as a whole,
because one of the project's own checks misses a limit. The IR run at 1.25
times peak power reads the slice's functional drop on VDD at 0.504% against
the slice's 0.5% share, although the two levels together stay within 0.89%
against the 3% that the specification allows. A slice with a denser M5 grid
cured it in a trial build that has not been through sign-off. This item
stands in `signoff/pending`. Every other own check passes on the same
layout: flat timing across the hierarchy, the scan shift simulation of the
routed netlists, the four-state simulation and the targets check.

The RTL is frozen. The slice outline is 149.04 x 129.60 um, sized at 54% from
the frozen RTL's synthesis, and the top outline is 415.584 x 319.680 um. The
figures below come from commit `3af8779`, the layout of run R12 and its
sign-off runs, unless a row names another run.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup in every mode | no negative slack at SS, 1.176 ns | slice +41.4 ps, top +29.1 ps (sign-off); unit flat +34.5 ps | R12 |
| hold in every mode | no negative slack at SS and FF | slice +6.0 ps, top +22.6 ps (sign-off); unit flat +7.4 ps at FF | R12 |
| throughput, coherent workload | at least 3.4 tests a cycle | 3.558 | bench run `+test=workload` |
| memory BIST on the final netlist | passes | passes at both levels, with every other bench run, from four start states | R12 (gate simulation) |
| result to bin | at most 7 cycles | 6 cycles in every slice, into a new and an existing bin | `make targets`, R12 |
| slice cells (estimate) | about 25,000 | 28,274 at synthesis (64 bins, macros aside), 35,804 after routing | R12 |
| top cells (estimate) | about 14,000 | 13,339 at synthesis, 33,040 after routing (repeaters on the long lane nets and hold buffers) | R12 |
| unit cells (estimate) | about 114,000 | 126,435 at synthesis, 176,256 after routing | R12 |
| slice utilization | 54% | 53.9% at sizing, 57.9% after routing (cells, taps and macros over the core) | R12 |
| top outline | about 1.3:1 | 415.6 x 319.7 um (1.30:1) | R12 |
| channels between slices | at most 12 um | 8.64 um | floorplan |
| SLVT share | at most 35% | 0% at both levels and in the unit | `make targets`, R12 |
| scan chains | at most 500 flops, one phase each | slice 292 to 293, top core 321 to 322, ring 99, 173 chains each on one shift clock | `make targets`, R12 |
| shift skew within a phase | at most 100 ps | 54.8 ps at SS in phase 0, 44.5 ps in phases 1 to 3, flat (116.9 ps in phase 0 if the 5% derates are added to each arrival) | `make flat-timing`, R12 |
| static IR drop, func, sum of levels | at most 3% at 1.25 times peak | 0.89% (VSS: slice 0.46%, top 0.43%) | `make ir-drop`, R12 |
| static IR drop, func, slice's share | 0.5% at 1.25 times peak | 0.504% on VDD (**misses**) | `make ir-drop`, R12 |
| static IR drop, shift, sum of levels | at most 3% at 1.25 times peak | 0.31% (VSS: slice 0.12%, top 0.19%) | `make ir-drop`, R12 |
| static IR drop at measured power | slice 0.4%, top 2.0% | slice 0.39%, top 0.80% | R12 |
| power, full-bins window | | slice 44.8 mW, unit 202.7 mW | R12 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 26 and 18, top 27 and 19 | R12 |
| coverage | 90% of lines and branches | slice 98.6% and 98.8%, top 98.6% and 98.7% | R12 |

IR maps at 1.25 times peak power of the worse rail in each case (func above,
shift below; top left, slice right), written by `make ir-drop` on run R12 and
copied by `make doc-images`. The slice's hot spot in func is a leaf clock
buffer in the pin channel between the two bin SRAMs, whose short rows reach
one M5 strap each:

![IR map, top, func](doc/images/ir_rtu_func_VSS.png) ![IR map, slice, func](doc/images/ir_rtu_slice_func_VDD.png)

![IR map, top, shift](doc/images/ir_rtu_shift_VSS.png) ![IR map, slice, shift](doc/images/ir_rtu_slice_shift_VDD.png)

Known limits of the project's own checks:

- The IR run's solver and the sign-off command's attach a block's current
  differently. On run R10's slice the IR run read 25% less than sign-off for
  the same power; on run R12 its slice figure of 0.504% at 1.25 times peak
  corresponds to 0.40% at measured power, where sign-off read 0.39%.
- The flat timing judges the nominal spread of each shift clock's arrival.
  With the 5% derates on each arrival, phase 0 spreads over 116.9 ps at SS.
- The layout tool's own check of the placed top (`make check LEVEL=rtu`)
  stops on its message STA-3793 about the slice's timing model with tied
  pins, and then counts the slices' input pins as unconstrained. The sign-off
  command's constrained check passes at the top.
- The layout flow extracts with the kit's one set of RC rules, so its slow,
  typical and fast SPEF files hold the same parasitics.
- Slice mutants left alive: a directory valid bit stuck at 1 (the design
  already treats such an entry as live), one idle cycle in the eviction
  sweep's search, a directory read during BIST writes whose data is never
  used, the slice's test clock inverted (scan shift is not simulated on the
  RTL), and two enables that only cost performance.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the project's own checks, the testbench on both levels through the
sign-off command (with coverage, mutants and the throughput goal at the top),
the four-state check and the latency check, the slice through placement with
its equivalence proof and scan shift simulation, the top's synthesis, the
floorplan and scan check and the early sign-off of both levels, and ends with
a count of passed and failed steps. A clean checkout of this state passed it
in 29 minutes.

Other targets:

| target | what it does |
| --- | --- |
| `make model` | rewrites the test inputs in `tests/cases/` from the reference model and runs its self-test |
| `make place LEVEL=rtu_slice` | synthesis, floorplan, scan flop swap, pins, power grid and placement with scan stitching |
| `make final LEVEL=rtu_slice` | clock tree, global and detailed routing, final database, SPEF, GDS and picture |
| `make abstract` | the slice's LEF and its slow, typical and fast timing views for the top |
| `make handoff` | gathers each level's GDS, netlist, LEF, Liberty, SPEF and SDC and the IR maps under `build/handoff` |
| `make scan-sim LEVEL=... [SCAN_STAGE=final]` | shifts a random stream through every scan chain of the placed (or routed) netlist |
| `make flat-timing` | times the unit flat, the top with the four routed slices in place, in every mode at SS, TT and FF, with the shift skew of each phase |
| `make ir-drop` | static IR drop of both levels in the func and shift cases at 1.25 times peak power, their sums and the IR maps |
| `make targets` | result-to-bin latency, SLVT share, utilization and scan chains of the routed design |
| `make xcheck` | the short four-state simulation in which no control output may be unknown after reset |
| `make signoff` | rebuilds every level, runs the project's own checks above and then the sign-off command on the slice and the top |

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
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs and a record of each run that decided something |
