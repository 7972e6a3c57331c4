Thirtieth sign-off run: release 1.6 from a clean checkout, SIGNOFF PASS
=======================================================================

``make signoff THREADS=7 CPUS=0-6 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit ``218600a`` with an empty build folder (01:46 to 04:34):
the layout (2 hours 9 minutes), sign-off (about 45 minutes), then each own
check and the views. It is the same design as the twenty-ninth run's before
its record was committed, built from nothing in one run.

Verdict
-------

::

   PASS  gatesim      24 of 24 items passed, 1985 s
   PASS  mutants      2 of 2 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 2613 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=26.669 bench_cycles=9024 ... synth_cells=61460 cell_area_um2=1.1818e+06
            wire_length_um=4.0631e+06 power_mw=95.731 setup_slack_ns=0.052496 hold_slack_ns=0.030348
            timed_endpoints=47657 exceptions=16 excepted_endpoints=2322 max_delays_ns=6
   SIGNOFF PASS carabid_pcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record that this run wrote in its checkout is the same file, line for
line, as the one that commit ``3f72b6a`` holds from the twenty-ninth run,
and the final DEF and netlist have the same checksums as that run's layout
(the GDS files differ only in their stream dates).

Own checks and views
--------------------

::

   check_clock_tree: clk_core    5335 sinks, insertion 2.405 ns, skew 0.532 ns (early to late 0.714 ns)
   check_clock_tree: lane_clk0    746 sinks, insertion 0.982 ns, skew 0.145 ns (early to late 0.230 ns)
   check_clock_tree: lane_clk3    746 sinks, insertion 1.037 ns, skew 0.037 ns (early to late 0.136 ns)
   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 1.288 ns (FIFO 2 read pointer), worst delay 2.598 ns (FIFO 2 write pointer), parasitics extracted
   check_clock_tree: clk_core    5335 sinks, insertion 1.121 ns, skew 0.332 ns (early to late 0.411 ns)
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.487 ns (FIFO 3 read pointer), worst delay 1.059 ns (FIFO 2 write pointer), parasitics extracted
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

The figures equal the twenty-eighth run's, whose own checks ran after its
sign-off by hand; here they ran inside ``make signoff``.
