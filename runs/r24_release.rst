R24: release run of release 1.3, SIGNOFF PASS at both levels
================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``ab7c498`` with an empty build folder under ``/var/cache``. Release
1.3 changes tests only: the RTL's logic and the layout flow are those of
release 1.2, so both levels were laid out again from the same inputs. The
clock gate wrapper gained an assertion, which synthesis ignores (the
synthesized netlists of both levels are byte for byte those of release 1.2).
The own checks now include the directory wrapper's proofs and the flat timing
self-test.

.. code-block:: text

   signoff: slice layout passed after 3 min
   signoff: top layout passed after 8 min
   signoff: xcheck passed after 8 min
   signoff: proofs passed after 9 min
   signoff: targets passed after 9 min
   signoff: flat-timing passed after 10 min
   signoff: flat-timing-self-test passed after 11 min
   signoff: ir-drop passed after 15 min
   signoff: bist-sim passed after 15 min
   signoff: bist-sim-self-test passed after 16 min
   signoff: rtu_slice: SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off of rtu_slice passed after 31 min
   signoff: rtu: SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: sign-off of rtu passed after 71 min
   signoff: cell-growth passed after 72 min
   signoff: finished in 72 min

Layout against R23
------------------

Both levels' routed netlists, DEF files and SPEF files are byte for byte
those of a rebuild of release 1.2 on the same machine, and so are the
synthesized netlists and the cell growth record. The GDS files differ only in
their date stamps. Every figure in the command's reports of both levels equals
R23's except the bench's time and the top's mutant share: slack, power,
cells, wire length, IR drop and the hand-off views' timing (slice +81.1 ps
setup and +35.0 ps hold at SS, top +13.6 and +38.5 ps, ``make
handoff-check``). ``make handoff RUN=R24`` gathered 54 files (HANDOFF PASS),
and ``make handoff-check`` read them back (HANDOFF CHECK PASS). Both levels
passed their comparison with the recorded figures (record, 18 of 18 and 19 of
19), and ``signoff.csv`` is unchanged (``excerpts/r24_signoff_rtu_slice.txt``,
``excerpts/r24_signoff_rtu.txt``, ``excerpts/r24_handoff_check.txt``).

Bench and mutants
-----------------

The bench keeps its twelve runs, and every run of release 1.2 still passes, at
RTL and on the netlists (sign-off's gate-level runs). Its runs took 14.1 s
together before the new checks and 15.6 to 18.6 s after, on a machine shared
with layout runs. The new checks are these.

* Ready order: once a bin is ready, at most 63 other bundles of its slice are
  broadcast before it, besides the two that the bundle contexts hold
  (*Frauenfeld-RTU interface*, section Where requests meet). The bench checks
  every bundle whose ready cycle it can know, in every run. On the design the
  most bundles ahead of a checked one were 39 (``tags``).
* Clock gates: the wrapper asserts that its gated clock rises only while its
  clock is high.
* Resets: a ray offered from the first cycle after each core reset and after
  both resets, a result and a fill beat at the first edge after a core reset,
  and ring requests sampled at the first ring edge after each reset, each
  checked against the outcome that *Frauenfeld-RTU interface*, section Resets
  at the ports, states. The verification guide's section Resets names the run
  of each.

Each new check fails on a fault that the sign-off command applies to a copy
(``[[fault]]`` in ``signoff/rtu.toml``): the top's ``faults`` check passed 13 of 13 in R24, the
five new faults among them (listed in the verification guide, section Planted
faults), and the slice's passed 3 of 3.

The mutant draws are the command's and did not change.

.. list-table::
   :header-rows: 1

   * - draw
     - R23
     - R24
   * - slice, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - top, all / control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

Outcome of each survivor of release 1.2:

* Top 25 (bit 17 of slice 3's ready-bin pick stuck at 1) is caught by the
  ready order check, in the run ``tags``, which the command tried first:

  .. code-block:: text

     BENCH FAIL tags: cycle 2592: lane 3: bundle of 1 rays at node 152 was broadcast after
     66 other bundles of its lane, although it was ready at cycle 1874, so more than the 63
     other bins were taken before it

  The run ``age`` fails on the same mutant with 253 bundles ahead of a bin
  (the fault ``ready_pick_takes_bin_17``, which reproduces the mutant). The
  ``tags`` failure is one bundle over the bound, so a later change of timing
  could hide it there; ``age`` fails by a wide margin.
* Top 17 (the clock gate cell of bin 62's stamp in slice 1 clocked by the
  inverted clock) breaks the clock gate's rule, and the wrapper's assertion
  catches it in simulation:

  .. code-block:: text

     %Error: rtu_clock_gate.sv:22: Assertion failed in
     rtu_tb.dut.u_slice1.u_alloc.per_bin[62].u_stamp_gate.gated_clock_rises_with_clock:
     rtu_clock_gate: gated_clk rose while clk was 0

  The command still counts it as a survivor, because it builds its mutants
  from the RTL without assertions, and the bench may not look inside the
  design. The fault ``stamp_gate_clock_inverted``, which applies the same
  change to every slice, fails the runs ``bins`` and ``age`` on the assertion.
* Slice 11 (the directory wrapper's BIST read enable also in BIST write
  cycles) stays a survivor, proven in part. Three proofs (``make proofs``,
  SymbiYosys with ABC's PDR from a start of zeros, each with a variant that
  must fail and fails) show that the mutant changes no BIST fail bit and no
  macro pin but the read enable, that the directory's read word differs only
  in the cycle after a BIST write, and that the lookup uses the word only in
  the cycle after its own read. That the lookup never reads in BIST mode rests
  on the rule that the unit holds no ray during BIST (*Frauenfeld-RTU
  interface*, section Registers), and is argued, not proven. No usage rule of
  the macro was found that this design keeps and that the mutant breaks: the
  design reads and writes one row in one cycle and relies on the old word.
* Top 8 (the spare directory way's choice inverted) stays, as a choice that
  the specification leaves free (*Frauenfeld-RTU specification*, section
  Slice, the bin directory, which fixes only that a stale entry is taken
  first). With the mutant in every slice the victim differed in 441 of 917
  lookups that found both ways live, and every run passed with the same tests
  as the design. No stated bound limits the bins of one node.
* Top 99 (a node request's wait counter counting 0, 5, 2, 7) stays, as a
  choice that the specification leaves free (*Frauenfeld-RTU specification*,
  section Slice, the issue stage; *Frauenfeld-RTU interface*, section Rules
  at the slice boundary, which bounds a first beat from below only). The
  mutant skips more ready bins and hands over more prefetched first beats,
  so first beats leave later more often, never earlier than allowed.

A weakness found while writing the reset checks, listed and not checked: after
a ring reset alone, a write of 1 to ``RING_STATUS`` that the ring node samples
while still in reset gets no response and still clears ``CORE_RESET``. The
specification says that packets arriving during the reset are dropped. A
check of it would fail the ``ring`` run, and the RTL is frozen in this
release.

Flat timing correlation
-----------------------

Release 1.2's record left untraced why flat timing put the top's worst setup
path (``ring_in_addr[2]`` to ``u_ring_node.ring_out_op[1]`` in capture, half
the period as budget) at +11.4 ps against the top's sign-off at +23.7 ps.
Traced on a rebuild of release 1.2 at SS, in ps:

.. list-table::
   :header-rows: 1

   * - term
     - flat, old reading
     - flat, fixed
     - top's sign-off
   * - budget counted from
     - ``u_slice3/u_ray_table.overflow[133]``
     - ``g_lane[2].u_lane.bnd_ray[75]``
     - ``g_lane[2].u_lane.bnd_ray[242]``
   * - reference register's clock, late
     - 498.4
     - 496.5
     - 502.6
   * - input delay
     - 588.0
     - 588.0
     - 588.0
   * - data path
     - 463.2
     - 463.2
     - 458.2
   * - capture register's clock, early
     - 436.2
     - 436.2
     - 448.0
   * - uncertainty, common path credit, setup time
     - 35, 0, 16.2
     - 35, 0, 16.2
     - 35, 0, 16.5
   * - slack
     - +11.4
     - +13.4
     - +23.7

The derates, uncertainty and input delay are the same in both, and neither
gives common path credit between the reference register and the capture
register. Two causes remain.

* The reference (2 ps): the flat check read the constraints into the flat
  unit, so a port budget counted from the register nearest the mean over
  every register of the unit, nine in ten of them in the slices. The top's
  sign-off reads the slices as timing views and counts from a register of the
  top. The plan defines a budget against the mean clock arrival at the port
  registers, so the flat check was wrong. It now reads each mode's
  constraints on the top alone with the slice's view, writes them with the
  reference register named, and fails if a reference lies inside a slice. Its
  self-test gained a case that reads the constraints the old way, which
  fails. Flat setup at SS in capture became +13.4 ps, in func and mbist 29.8
  ps; hold at FF in func 10.1 ps; the shift boundary hold at FF 14.4 ps
  (sign-off 11.6 ps).
* Extraction (10 ps): the capture register's clock runs 11.8 ps later in
  sign-off, 3.8 ps on the net from ``clkbuf_0__06113_`` and 7.2 ps on the
  leaf net to the ring clock multiplexer, and its data path 5.0 ps shorter.
  The leaf net ``clknet_leaf_0__06113_`` has 48.0 fF in sign-off's extraction
  and 44.6 fF in the flow's, which the flat check reads. Timed on sign-off's
  parasitics, the layout tool gives the capture clock within 1.1 ps of
  sign-off. Sign-off's view is the right one for this path; the flat figure
  is pessimistic by the flow's extraction.

Own checks
----------

Every own check passed in R24: both layouts with the placement check in all
four modes and the scan shift simulation of both routed netlists, the
four-state check (with the clock gate's assertion), the directory wrapper's
proofs and their failing variants (``make proofs``, 48 s), the targets check,
flat timing and its self-test (6 of 6, the old reading of the port budgets
among the cases that must fail), the IR run, memory BIST on the routed
netlists and its self-test, and the cell growth record
(``excerpts/r24_flat_timing.txt``). ``signoff/pending`` was empty. Flat timing
at SS and FF: setup +13.4 ps (capture, the ring input above), hold +10.1 ps;
shift spread at SS 53.3 ps in phase 0 and 35.1 ps in phases 1 to 3 nominal,
109.2 and 89.0 to 92.6 ps derated, as in R23.

``.ci/run`` on a clean checkout of ``ab7c498`` with an empty HOME passed 14 of
14 steps in 678 s, beside this run on the same machine.

Not run: the proofs of slice mutant 11 at the whole slice (the step that the
lookup never reads in BIST mode stays argued); the bench in the four-state
simulator with the new checks, except the fault of the clock gate.
