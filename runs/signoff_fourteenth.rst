Fourteenth sign-off run: SIGNOFF PASS with the clock buffer procedure
=====================================================================

What ran
--------

``make signoff THREADS=7 CPUS=0-6`` ran from a fresh clone of commit
``a9e7054`` with an empty build folder, in 115 minutes. Against the thirteenth
run's commit ``a589329`` it changes only the flow's clock buffer
insertion: the gate balancing of the clock tree stage
(``flow/balance_gates.tcl``) and the ECO's buffers beside registers
(``flow/eco.tcl``) now call one procedure, ``insert_clock_buffer`` in
``flow/clock_buffer.tcl``, in place of two copies of the same seven lines.
The ECO stage's make rule also names the scripts that the ECO sources.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, antenna, placement, equiv, parasitics,
         electrical, corners, slack, bench, crossings, grid, coverage,
         constrained, clocks, exceptions, sdc, macros, power, routing, lvs,
         rtl, ir, gatesim, mutants, drc (1794 s), goals
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_throughput_mbps=26.668 bench_cycles=9022
     synth_cells=60037 die_area_um2=3.5868e+06 cell_area_um2=1.1654e+06
     wire_length_um=4.0165e+06 power_mw=94.977 period_ns=7.5
     setup_slack_ns=0.11184 hold_slack_ns=0.002472 timed_endpoints=46679
   SIGNOFF PASS carabid_pcr: 29 passed; not applicable: lock, frozen,
     rebuilt, levels, faults

Own checks, bad cases and views
-------------------------------

.. code-block:: text

   check_clock_tree: clk_core    5172 sinks, insertion 2.369 ns, skew 0.429 ns
   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread
     1.057 ns (FIFO 2 read pointer), worst delay 2.144 ns
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread
     0.405 ns, worst delay 0.849 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Same layout
-----------

``scripts/same_layout.py`` found this run's ``5_cts.odb``,
``6_route.odb``, ``6_eco1.odb`` and ``6_final.odb`` the same as the
twelfth run's, so the procedure changed no cell, place, connection or
wire. The clock tree stage kept two buffers ahead of the histogram's
second half gate and undid one trial at each gate, and the first ECO round
put five buffers beside registers, so both callers and the undo ran.
Every figure is the thirteenth run's, mutants (100% and 85%) and coverage
(98.4% and 96.7%) among them (setup +0.112 ns, hold
+0.002 ns, IR drop 2.99%, ``clk_core`` skew 0.429 ns, lane insertion
0.975 to 1.064 ns at slow).
