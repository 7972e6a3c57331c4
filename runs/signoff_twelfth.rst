Twelfth sign-off run: SIGNOFF PASS from an empty build folder
=============================================================

What ran
--------

``make signoff THREADS=7 CPUS=0-6`` ran from a fresh clone of commit
``e2a06d0`` (release 1.1) with an empty build folder, in 113 minutes:
synthesis, every flow stage, sign-off with its record check, the own
checks, their bad cases and the hand-off views. This is the confirmation
that the tenth run lacked, since that run reused the ninth run's stages
through detailed routing. ``e2a06d0`` differs from the tenth run's commit
``055f4c0`` only in records, the record file, documents and
``scripts/same_layout.py``, none of which the flow reads.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, placement, antenna, equiv, grid,
         crossings, bench, parasitics, electrical, corners, slack, routing,
         macros, coverage, lvs, clocks, constrained, exceptions, sdc,
         power, rtl, gatesim, ir, mutants, drc (1881 s), goals
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_throughput_mbps=26.668 bench_cycles=9022
     synth_cells=60037 die_area_um2=3.5868e+06 cell_area_um2=1.1654e+06
     wire_length_um=4.0165e+06 power_mw=94.977 period_ns=7.5
     setup_slack_ns=0.11184 hold_slack_ns=0.002472 timed_endpoints=46679
   SIGNOFF PASS carabid_pcr: 29 passed; not applicable: lock, frozen,
     rebuilt, levels, faults

The record check compared this run's figures with ``runs/signoff.csv``
(the tenth run's) and passed. The lock item had nothing to compare in the
folder that this run used.

Own checks, bad cases and views
-------------------------------

.. code-block:: text

   check_clock_tree: clk_core    5172 sinks, insertion 2.369 ns, skew 0.429 ns
   check_clock_tree: lane_clk0..3 insertion 0.975 to 1.064 ns, skew 0.018 to 0.139 ns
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

Same layout as the tenth run
----------------------------

``scripts/same_layout.py`` found this run's databases the same as the
ninth and tenth runs' at every stage that was compared: ``5_cts.odb`` and
``6_route.odb`` against the ninth run, ``6_eco1.odb`` and ``6_final.odb``
against the tenth (same cells, places, connections and routed wires). The
flow repeats exactly at 7 threads, so the tenth run's reuse of the ninth
run's stages changed nothing. The two GDS files differ in their header
bytes, which hold the time of writing.

Surviving mutants
-----------------

Sign-off drew the same mutants as the tenth run, and the same seven
survived (15, 16, 21, 95, 101, 103 and 107) with the bench of this commit.
Later commits add bench checks for them, judged by the thirteenth run.

=================================  ====================  ====================
Figure                             Tenth run             Twelfth run
=================================  ====================  ====================
Build folder                       ninth run's, reused   empty
Verdict                            PASS                  PASS
Checks passed                      28 (record N/A)       29 (record compared)
Func setup, slow                   +0.112 ns             +0.112 ns
Hold, both modes, fast             +0.002 ns             +0.002 ns
clk_core skew, slow                0.429 ns              0.429 ns
Lane insertion, slow               0.975 to 1.064 ns     0.975 to 1.064 ns
Static IR drop                     2.99% at 95.0 mW      2.99% at 95.0 mW
=================================  ====================  ====================

Hold (+0.002 ns) and the IR drop (2.99% against 3%) still pass with little
margin.
