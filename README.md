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

The routed top level of run R23, whose layout run R24 repeated: the four
slices as blocks, the node cache SRAMs at the north end of the center column,
and the density of the top's own cells.

## Status

Release 1.3 is commit `ab7c498`, signed off by run R24: `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout with an empty build
folder gave SIGNOFF PASS for `rtu_slice` and for `rtu` with the release bars,
and every own check of the routed unit passed in the same run.
`signoff/pending` is empty. The hand-off views come from `make handoff
RUN=R24`, read back by `make handoff-check`. Release 1.3 changes only
tests, so the layout and its figures are those of release 1.2 (commit
`bd6b0bb`, run R23). The releases are listed in `runs/releases.rst`, and the
run's record is `runs/r24_release.rst`.

## Targets

Every figure comes from run R24 on commit `ab7c498`, from sign-off unless
the row names one of the project's own checks.

| target (specification) | limit | measured |
| --- | --- | --- |
| setup, every mode, SS, TT and FF | no negative slack at 1.176 ns | slice +90.0 ps, top +23.7 ps; unit flat +13.4 ps (`make flat-timing`) |
| hold, every mode, SS, TT and FF | no negative slack | slice +8.3 ps, top +11.6 ps at FF; unit flat +10.1 ps |
| clock slew at the registers | at most 60 ps at TT | slice 48.8 ps, top 47.5 ps |
| slew, capacitance, fanout | within the libraries' limits | met at both levels |
| throughput, coherent workload | at least 3.4 tests a cycle | 3.558 (bench run `workload`) |
| result to bin | at most 7 cycles | 6 cycles in every slice (`make targets`) |
| memory BIST on the final netlist | passes | all 39 macros pass on the routed netlists (`make bist-sim`) |
| slice cells | about 25,000 | 28,265 at synthesis, 32,709 routed |
| top cells | about 14,000 | 13,331 at synthesis, 23,678 routed |
| unit cells | about 114,000 | 126,391 at synthesis, 154,514 routed |
| slice utilization | 54% | 53.9% at sizing, 57.2% after routing |
| top outline | about 1.3:1 | 415.6 x 319.7 um (1.30:1) |
| channels between slices | at most 12 um | 8.64 um |
| SLVT share | at most 35% | 0% (`make targets`) |
| scan chains | at most 500 flops, one phase each | 141 chains of 99 to 322 flops, one shift clock each (`make targets`) |
| shift skew within a phase | at most 100 ps | 53.3 ps at SS in phase 0, nominal, flat (`make flat-timing`); 109.2 ps with the 5% derates on each arrival |
| static IR drop, func, both levels | at most 3% at 1.25 times peak | 0.601% VDD, 0.612% VSS (`make ir-drop`) |
| static IR drop, shift, both levels | at most 3% at 1.25 times peak | 0.226% VDD, 0.243% VSS (`make ir-drop`) |
| IR drop at measured power, worse rail | slice 0.4%, top 2.0% | slice 0.264%, top 0.806% |
| power, full-bins window | | slice 45.2 mW, unit 203.2 mW |
| mutants caught | 26 of 30, 14 of 20 in control | slice 29 and 20, top 28 and 19 (the command's draws) |
| DRC, LVS | clean | clean at both levels |

The cell counts are standard cells without macros, taps and fillers.

## Open items

- Mutants that the bench does not catch (`runs/r24_release.rst`, Bench and
  mutants): slice 11, proven in part by `make proofs`, the rest argued; top
  17, which the clock gate wrapper's assertion catches in simulation but the
  command's mutants, built without assertions, do not; top 8 and 99, choices
  that the specification leaves free.
- After a ring reset alone, a write of 1 to `RING_STATUS` sampled while the
  ring node is still in reset clears `CORE_RESET`, though the specification
  drops such a packet. It is listed without a check, since the RTL is frozen
  (verification guide, section Resets).
- Phase 0's shift skew with the 5% derates on each arrival is 109.2 ps; the
  nominal spread, 53.3 ps, is within 100 ps (`runs/r23_release.rst`, Targets
  missed).
- The top keeps 1,885 hold buffers against release 1.1's 1,828
  (`runs/r23_release.rst`).
- Flat timing reads the top's worst setup path 10 ps less favourably than
  the top's sign-off, because it times the flow's extraction, whose clock
  leaf nets carry less capacitance than sign-off's (`runs/r24_release.rst`,
  Flat timing correlation). Its port budgets now count from the top's own
  registers, as sign-off's do.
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
  signoff`, and the top's placed netlist is not proved. CI took 9 minutes
  (561 s, 14 of 14 steps, 9 s of them for the proof) on a clean checkout of
  `5236969`.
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
