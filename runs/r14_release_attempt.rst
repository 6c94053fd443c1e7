R14: first closing run with the release bars, stopped by the command
======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``b6466f9`` with an empty build folder. Both levels were built to GDS
and their placement checks passed in all four modes, and every own check of
the routed unit passed:

.. code-block:: text

   signoff: slice layout passed after 11 min
   signoff: top layout passed after 20 min
   signoff: xcheck passed after 20 min
   signoff: targets passed after 21 min
   signoff: flat-timing passed after 22 min
   signoff: ir-drop passed after 29 min
   signoff: bist-sim passed after 30 min
   signoff: bist-sim-self-test passed after 30 min

The sign-off command, though, stopped at once on both levels:

.. code-block:: text

   signoff: rtu_slice: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff: rtu: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and may not
write it, and ``scripts/signoff.sh`` passed ``--record`` to every run. The
cell-growth record then failed for want of the sign-off reports. The script
now records only in an everyday run. A release run follows once the figures
of such a run are committed.

The layout of R14 equals that of build 8 of run R13, cell for
cell (slice 33,985 cells, setup +63.5 ps and hold +8.1 ps in the flow; top
31,471 cells, +9.0 and +23.4 ps), as every run at eight threads repeats.
