# Frauenfeld-RTU

Frauenfeld-RTU is the ray traversal unit of a mobile GPU's ray-tracing core.
It takes rays from the shader core, gathers rays that visit the same node of
a bounding volume hierarchy into bins of up to 16, and sends each full bin as
a bundle to the intersection unit, one ray a cycle on each of four lanes. The
top level `rtu` holds four copies of the hardened partition `rtu_slice` (256
rays and 64 bins each), a 512-node node cache filled over AXI4, the ray
dealer, the retirement merge, the register ring node and the memory BIST
controller, with 39 SRAM macros in all. It is built in ASAP7 for an 850 MHz
core clock, with full scan on four shift clocks a quarter period apart.

<img src="doc/images/rtu_routed.png" width="360" alt="Top level after routing">

The routed top level of run R25 (written by `flow/route_picture.tcl`): the four
slices as blocks, the node cache SRAMs at the north end of the center column,
and the density of the top's own cells.

## Status

Release 1.4 is commit `b82b19a`, signed off by run R25: `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout with an empty build
folder gave SIGNOFF PASS for `rtu_slice` and for `rtu` with the release bars,
and every own check of the routed unit passed in the same run.
`signoff/pending` is empty. The hand-off views come from `make handoff
RUN=R25`, read back by `make handoff-check`. Release 1.4 mends the bin
directory's liveness (rays of one node could be split over two open bins), the
ring node in a ring reset and the end of a ring access at a short core reset,
so both levels were laid out again in the outline frozen at RTL freeze. The
releases are listed in `runs/releases.rst`, and the run's record is
`runs/r25_release.rst`.

## Targets

Every figure comes from run R25 on commit `b82b19a`, from sign-off unless
the row names one of the project's own checks.

| target (specification) | limit | measured |
| --- | --- | --- |
| setup, every mode, SS, TT and FF | no negative slack at 1.176 ns | slice +93.0 ps, top +32.5 ps; unit flat +31.6 ps (`make flat-timing`) |
| hold, every mode, SS, TT and FF | no negative slack | slice +7.5 ps, top +5.2 ps at FF; unit flat +3.7 ps |
| clock slew at the registers | at most 60 ps at TT | slice 43.7 ps, top 40.7 ps |
| slew, capacitance, fanout | within the libraries' limits | met at both levels |
| throughput, coherent workload | at least 3.4 tests a cycle | 3.558 (bench run `workload`) |
| result to bin | at most 7 cycles | 6 cycles in every slice (`make targets`) |
| memory BIST on the final netlist | passes | all 39 macros pass on the routed netlists (`make bist-sim`) |
| slice cells | about 25,000 | 29,249 at synthesis, 34,058 routed |
| top cells | about 14,000 | 13,348 at synthesis, 24,069 routed |
| unit cells | about 114,000 | 130,344 at synthesis, 160,301 routed |
| slice outline | fixed at RTL freeze by 54% utilization | 149.04 x 129.60 um, filled 55.3% at sizing by the mended netlist, 58.5% after routing |
| top outline | about 1.3:1 | 415.6 x 319.7 um (1.30:1) |
| channels between slices | at most 12 um | 8.64 um |
| SLVT share | at most 35% | 0% (`make targets`) |
| scan chains | at most 500 flops, one phase each | 141 chains of 101 to 322 flops, one shift clock each (`make targets`) |
| shift skew within a phase | at most 100 ps | 89.7 ps at SS in phase 0, nominal, flat (`make flat-timing`); 150.4 ps with the 5% derates on each arrival |
| static IR drop, func, both levels | at most 3% at 1.25 times peak | 0.613% VDD, 0.616% VSS (`make ir-drop`) |
| static IR drop, shift, both levels | at most 3% at 1.25 times peak | 0.243% VDD, 0.234% VSS (`make ir-drop`) |
| IR drop at measured power, worse rail | slice 0.4%, top 2.0% | slice 0.264%, top 0.805% |
| power, full-bins window | | slice 45.1 mW, unit 203.0 mW |
| mutants caught | 26 of 30, 14 of 20 in control | slice 28 and 20, top 28 and 19 (the command's draws) |
| floorplan and scan targets | as planned | both levels, placed and routed (`make floorplan-check`) |
| DRC, LVS | clean | clean at both levels |

The cell counts are standard cells without macros, taps and fillers.

## Open items

- Mutants that the bench does not catch (`runs/r25_release.rst`, Mutants):
  slice 11, proven in part by `make proofs`, the rest argued; slice 0, a valid
  bit held at 1, which changes only which of two ways that are not live a new
  entry takes; top 17, which the clock gate wrapper's assertion catches in
  simulation but the command's mutants, built without assertions, do not; top
  8 and 99, choices that the specification leaves free.
- The top's least hold at FF is 5.2 ps, at the plan's 5 ps margin.
- Phase 0's shift skew at SS is 89.7 ps nominal (R24 53.3 ps) and 150.4 ps
  with the 5% derates on each arrival (R24 109.2 ps); the cause is not yet
  traced (`runs/r25_release.rst`).
- Hold of the flat unit at FF is +3.7 ps in the `mbist` mode, below the
  plan's 5 ps margin though not negative.
- Flat timing times the flow's extraction, whose clock leaf nets carry less
  capacitance than sign-off's, so it reads the top's paths somewhat less
  favourably than the top's sign-off (`runs/r24_release.rst`, Flat timing
  correlation).
- The bins run keeps a directory set to at most two nodes with open bins in
  practice, not by proof, and `CTRL` is left out of the short-reset sweep
  (verification guide).
- The SRAMs have only typical timing views, so paths through them at SS and
  FF are estimates, and the flow has one set of RC rules for all corners.
- Two limits misstate the specification: the locked cell figures are ceilings
  at twice each estimate, and the sign-off command does not measure shift
  skew through the hierarchy, so `make flat-timing` stands in for it.

## Building and testing

- `make ci` is the test command, which `.ci/run` calls on a clean checkout:
  the bench on both levels through the sign-off command, the project's own
  checks, the slice through placement, a proof that the placed slice netlist
  (`6_place.v`, with `scan_en` held at 0 and the scan outputs left out) is
  equal to the RTL, and the early sign-off of both levels. The routed
  netlists of both levels are proved by the sign-off command in `make
  signoff`, and the top's placed netlist is not proved. CI took 11 minutes
  (649 s, 14 of 14 steps) on a clean checkout of
  `27725e1`.
- `make signoff [SIGNOFF_FLAGS=--release]` rebuilds both levels from the RTL
  to GDS, runs the own checks and the sign-off command at both levels. Only
  here does the floorplan check see the top, on its placed and routed DEF
  with the pin order file and the grid stage's feed points.
- `make handoff RUN=Rnn` gathers the hand-off views (GDS, LEF, Liberty,
  netlists, SPEF, SDC, scan chains, IR maps), and `make handoff-check` reads
  them back.

`doc/flow.rst` lists every target. The specification is `doc/plan.rst`,
the ports and registers `doc/interface.rst`, the integration notes, with the
IR maps, `doc/integration.rst`, the verification plan `tests/README.rst`, and
the runs `runs/index.rst`.

## What you need

- The installed `signoff` command, the project's sign-off. Only SIGNOFF PASS
  counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/`,
  whose `README.rst` gives their versions and the step each one runs.
- OpenROAD, KLayout, ImageMagick, Verilator, SymbiYosys with Yosys and ABC
  (`make proofs`), Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
  under `$FLOW_HOME`.
