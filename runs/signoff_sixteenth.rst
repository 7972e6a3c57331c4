Sixteenth sign-off run: the release run of release 1.3
=======================================================

What ran
--------

``make signoff THREADS=7 CPUS=0-6 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of commit ``08805c1`` (release 1.3) with an empty build folder, in
120 minutes. The clone stood beside the locked limits, so sign-off's
lock check compared them. ``08805c1`` is the fifteenth run's commit
``d74894d`` with that run's record ``runs/signoff.csv``, which this run
compares with.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design, size, placement, structure, antenna, equiv, grid,
         parasitics, electrical, crossings, slack, corners, routing, macros,
         coverage, exceptions, clocks, constrained, sdc, power, bench, lvs,
         drc (777 s), rtl, gatesim, ir, mutants, goals
   PASS  record       20 of 20 items passed
   figures: bench_throughput_mbps=26.668 bench_cycles=9022
     synth_cells=60037 die_area_um2=3.5868e+06 cell_area_um2=1.1714e+06
     wire_length_um=4.011e+06 power_mw=94.858 period_ns=7.5
     setup_slack_ns=0.043917 hold_slack_ns=0.000355 timed_endpoints=46679
   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt,
     levels, faults

Own checks, bad cases and views
-------------------------------

.. code-block:: text

   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread
     0.964 ns (FIFO 2 read pointer), worst delay 2.125 ns
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread
     0.369 ns, worst delay 0.845 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Same layout
-----------

``scripts/same_layout.py`` found this run's ``6_route.odb`` and
``6_final.odb`` the same as the fifteenth run's (72,511 instances and 70,765
routed nets at routing), so every figure of the fifteenth run holds for it:
IR drop ``VDD`` 1.75 mV (0.146%) at x 109.2 y 487.6 um and ``VSS`` 1.55 mV
(0.130%) at x 388.1 y 483.4 um (``scripts/ir_report.py`` on this run's IR
output), setup +0.044 ns, hold +0.0004 ns, 663 spare cells in 51 clusters,
Gray bus spread at most 0.964 ns (slow) and 0.369 ns (fast).

A check of the release bars on the fifteenth run's own build folder, with
``signoff run signoff/carabid_pcr.toml --release`` from a checkout of
``08805c1`` beside the locked limits, had passed the same way before this run
ended (30 passed, record 20 of 20, lock 2 of 2).
