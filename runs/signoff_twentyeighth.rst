Twenty-eighth sign-off run: release 1.6, SIGNOFF OPEN on the pending tracking row
==================================================================================

The last ECO round and finishing ran again at commit ``6a14ac9`` from the
twenty-seventh run's second round (``6_eco2``); the first two rounds are
the twenty-seventh run's, whose inputs did not change. The round gave
``B_DIN[24]`` of LLR RAM 0 a tie cell of its own, buffered the one net
over a slew limit, and routed 8 nets again (before it: setup +0.052 ns,
fast hold +0.004 ns). ``make signoff KEEP_BUILD=1 THREADS=7
SIGNOFF_FLAGS=--record`` then ran from a clone of that commit. Its make
process was stopped by mistake while sign-off ran, so the own checks and
views ran after it from the same clone, with the same targets in the same
order as ``make signoff`` (``backend-checks``, ``backend-cases``,
``check-floorplan``, ``views``, ``views-cases``).

Verdict
-------

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=drift,track_low_signal: fails from seed2: BENCH FAIL ... [open]
         fail final/test=drift,track_low_signal: fails from seed2: BENCH FAIL ... [open]
   PASS  ir           2 of 2 items passed      VDD 0.137 % (1.65 mV), VSS 0.133 % (1.60 mV)
   PASS  coverage     3 of 3 items passed      lines 98.8 %, branches 97.8 %
   PASS  mutants      2 of 2 items passed      30 of 30, control 17 of 20 (survivors 101, 105, 109)
   PASS  drc          3 of 3 items passed
   figures: bench_throughput_mbps=26.669 synth_cells=61460 cell_area_um2=1.1818e+06 wire_length_um=4.0631e+06
            power_mw=95.731 setup_slack_ns=0.052496 hold_slack_ns=0.030348
   SIGNOFF OPEN carabid_pcr (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, crossings,
antenna, corners, placement, bench (21 of 21), grid, constrained, clocks,
exceptions, sdc, equiv, power, macros, rtl and goals. Sign-off took 43
minutes beside the own checks. The record that ``--record`` wrote in the
clone was not kept, since the verdict is not a pass, and the views' headers
name the clone's commit as ``6a14ac9-dirty`` for that file.

Own checks
----------

::

   check_clock_tree: clk_core    5335 sinks, insertion 2.405 ns, skew 0.532 ns (early to late 0.714 ns)
   check_clock_tree: lane_clk0 to lane_clk3: insertion 0.982 to 1.037 ns, skew 0.029 to 0.145 ns; hclk 0.816 ns, 0.009 ns
   check_clock_tree: PASS at the slow corner
   check_clock_tree: PASS at the fast corner (clk_core 1.121 ns, skew 0.332 ns)
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 1.288 ns (FIFO 2 read pointer), worst delay 2.598 ns (FIFO 2 write pointer)
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.487 ns (FIFO 3 read pointer), worst delay 1.059 ns (FIFO 2 write pointer)
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb (663 spare cells, 510 spare gates free)
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

What stands open
----------------

Only the pending row of ``track_low_signal``: with the shared loop off and
2 signal photons a lane a symbol, the lanes at +100 and -100 ppm lose their
lock in some photon draws, which the specification's tracking rule does
not cover with the loop off (``signoff/pending`` gives the evidence). The
layout has no failing check of its own.
