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

The picture shows the top level after detailed routing (run R6): the four
slices as blocks, the node data and tag SRAMs at the north end of the center
column, and the south band of port registers under the wide ports.

## Status

The design is **not signed off**. The RTL, the testbench and both levels'
constraints are complete, and the committed flow takes both levels from RTL
to a routed database and GDS with no router violation and with setup and hold
met in every mode. The first whole sign-off run of the slice (R7) passed every
check of its layout, timing, decks and netlist; it stays open on its own
mutant draw (22 of 30 caught, 26 needed) and on the record of its figures. At
the top the bench catches 27 of 30 mutants (26 needed). The top's first whole
sign-off run found its merged GDS placing the two mirrored slices wrongly,
which fails LVS, and a VSS drop of 2.96% against its 2.0% share with only the real
bump sites as sources; its hand-off LEF still has obstructions past the outline. What stays open is listed in
`signoff/pending`, each row with its reason. The project's own IR-drop run of
the shift case and its flat timing across the hierarchy are not written yet.
The figures below come from commit `dc3e2c4` and the run named in each row.

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) | setup +32.6 ps (slice), +14.8 ps (top) at SS after routing, all modes | R6 |
| throughput, coherent workload | at least 3.4 tests a cycle | 3.558 | bench run `+test=workload` |
| result to bin | at most 7 cycles | 6 cycles by the pipeline's construction (cycles 0 to 5); no script measures it yet | specification |
| slice cells (estimate) | about 25,000 | 28,274 at synthesis (64 bins, macros aside), 35,986 after routing | R6 |
| top cells (estimate) | about 14,000 | 13,342 at synthesis, 32,883 after routing (most of them buffers on the long lane nets) | R6 |
| slice utilization | 54% | outline sized at 54%, 58.1% after routing | R6 |
| top outline | about 1.3:1 | 415.6 x 319.7 um (1.30:1) | R6 |
| channels between slices | at most 12 um | 12 um | floorplan |
| SLVT share | at most 35% | 0% at both levels | R6 |
| scan chains | at most 500 flops | slice 292 to 293, top core 321 to 322, ring 99 | R6 |
| shift skew within a phase | at most 100 ps | 62.7 ps (phase 0) and 53.8 ps (phases 1 to 3), estimated from the two levels' reports, not yet by flat timing | R6 |
| setup and hold, every mode | no negative slack at SS and FF | slice: met in all four modes at SS, TT and FF by the sign-off command (setup +34.2 ps, hold +6.7 ps); top: met by the flow's own timing (setup +14.8 ps, hold +10.3 ps at FF) | R7, R6 |
| static IR drop, func and shift | at most 3% at 1.25 times peak (0.4% slice, 2.0% top at measured power) | slice, func: 0.390% at 45.1 mW; top, func: VDD within 2.0%, VSS 2.96% (fails); shift case not run | R7, R8 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the project's own checks, the testbench on both levels through the
sign-off command (with coverage, mutants and the throughput goal at the top),
the slice through placement with its equivalence proof and scan shift
simulation, the top's synthesis, the floorplan and scan check and the early
sign-off of both levels, and ends with a count of passed and failed steps.

Other targets:

| target | what it does |
| --- | --- |
| `make model` | rewrites the test inputs in `tests/cases/` from the reference model and runs its self-test |
| `make place LEVEL=rtu_slice` | synthesis, floorplan, scan flop swap, pins, power grid and placement with scan stitching |
| `make final LEVEL=rtu_slice` | clock tree, global and detailed routing, final database, SPEF, GDS and picture |
| `make abstract` | the slice's LEF and its slow, typical and fast timing views for the top |
| `make handoff` | gathers each level's GDS, netlist, LEF, Liberty, SPEF and SDC under `build/handoff` (it stops today at the top's LEF, whose obstructions reach past the outline) |
| `make scan-sim LEVEL=...` | shifts a random stream through every scan chain of the placed netlist |
| `make signoff` | rebuilds every level and runs the sign-off command on the slice and then the top |

`tests/run_bench.sh` runs the bench alone in the simulator, and
`tests/xcheck/run.sh` runs the short four-state simulation in which no control
output may be unknown after reset.

## What you need

- The installed `signoff` command, which is the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools that `tools/` names;
  `tools/README.rst` lists their versions and which tool runs each step.
- OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 and the ASAP7
  platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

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
