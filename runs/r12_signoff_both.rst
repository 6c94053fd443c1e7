R12: both levels with the clock slew target, signed off by the command
======================================================================

Both levels were built again with the tree's slew target of 60 ps (``make
final abstract LEVEL=rtu_slice``, then ``make final LEVEL=rtu``, eight
threads), and the sign-off command ran every check on each, the slice and
then the top, with ``--record`` (``signoff run signoff/NAME.toml -j 7
--record``, 43 minutes for the slice and 85 minutes for the top). Their lines
are in ``excerpts/r12_signoff_rtu_slice.txt`` and
``excerpts/r12_signoff_rtu.txt``, and their figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - setup / hold, all modes at SS, TT and FF
     - +41.4 / +6.0 ps
     - +29.1 / +22.6 ps
   * - worst clock slew at a register, TT
     - 52.6 ps (limit 60)
     - 40.8 ps
   * - IR drop at measured power, VDD / VSS
     - 0.390% / 0.381% (limit 0.4%)
     - 0.730% / 0.800% (limit 2.0%)
   * - power, full-bins window
     - 44.8 mW
     - 202.7 mW (each slice at its own 44.8 mW)
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - lines / branches covered
     - 98.6% / 98.8%
     - 98.6% / 98.7%
   * - DRC, LVS
     - pass
     - pass (DRC on 269 of 1,344 windows)

The project's own checks on the same layout:

* ``make flat-timing``: passes. Setup +34.5 ps at SS and hold +7.4 ps at FF,
  worst over every mode; skew within a phase 54.8 ps (phase 0) and 44.5 ps
  (phases 1 to 3) at SS, nominal.
* ``make targets``: passes. 6 cycles from result to bin, no SLVT cell, the
  slice sized at 53.9%, 173 chains of at most 322 flops, each on one shift
  clock.
* ``make scan-sim SCAN_STAGE=final``: all 32 slice chains and all 141 chains
  of the unit pass.
* ``make xcheck``: passes.
* ``make ir-drop``: fails on one limit. The sums of the two levels stay far
  within 3% (func 0.89%, shift 0.31%), but the slice's func VDD drop reads
  0.504% at 1.25 times peak against its 0.5% share. The hot spot is the leaf
  clock buffer ``clkbuf_leaf_14`` (``BUFx16f``, 41 uW) in the pin channel
  between the bin SRAMs. The channel's rows are 4.6 um long and reach a
  single M5 strap through one via stack each, so the buffer's current meets
  about 60 ohms. The slew target put a larger leaf buffer there than the tree
  of R10 did.

A slice built with the M5 straps at 1.08 um instead of 2.16 um (two or more
stacks on every channel row) read 0.161% on the same check, with setup
+13.7 ps and hold +5.7 ps in the flow, and the top built around it read a
sum of 0.58% in func. That layout has not been through sign-off, so the
flow keeps the 2.16 um pitch until it has.
