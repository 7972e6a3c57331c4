Eighth full sign-off run
========================

``make signoff`` ran from a clean clone of commit ``339c510`` on 8 threads,
in 128 minutes. Before its ECO stage began, the checkout was brought to
commit ``cbc0567``, which changes only ``flow/eco.tcl`` (setup repair by
sizing alone), so every stage ran the files of ``cbc0567``. The run brought:

- one Gray time base register for each lane, placed beside that lane's
  synchronizer (48 flops);
- buffers ahead of the histogram's clock gates, to the free tree's mean
  arrival (3 buffers on ``u_half_gate1``, whose registers were 0.28 ns early
  at the clock tree);
- the strong flop for the SRAM capture registers, and a buffer under each
  SRAM pin whose driver is not fixed beside the pins (292 buffers, 146
  before);
- two ECO rounds, the second on the first one's routes.

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row
           carabid_pcr:electrical:slew/*: remove the row
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           place19703/X 600.1 fF (at most 600)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.46108 ns (at least 0),
           u_csr.snapshot_toggle$_DFFE_PN0P_/Q to
           u_csr.count_copy[185]$_DFFE_PN0P_/D; 46 of 16754 endpoints miss,
           by 10.88 ns in all
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  goals        2 of 2 items passed
   OPEN  record       0 of 1 items passed
   PASS  design, size, structure, placement, crossings, equiv, bench,
         antenna, parasitics, corners, coverage, grid, constrained, clocks,
         exceptions, sdc, lvs, power, routing, macros, rtl, gatesim, ir,
         mutants
   SIGNOFF FAIL carabid_pcr (not signed off): 26 passed; failed: electrical;
     open: slack, record

   check_clock_tree: clk_core    5172 sinks, insertion 2.397 ns, skew 0.465 ns
   check_clock_tree: lane_clk0    746 sinks, insertion 1.014 ns, skew 0.147 ns
   check_clock_tree: lane_clk3    746 sinks, insertion 0.993 ns, skew 0.032 ns
   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread
     1.049 ns (time base to lane 3), worst delay 2.133 ns (FIFO 1 write pointer)
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread
     0.371 ns (time base to lane 3), worst delay 0.849 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Every own check passed at both corners, and every bad case failed its
check. The Gray time base spreads are 0.510, 0.524, 0.394 and 1.049 ns into
lanes 0 to 3 at the slow corner (1.698 to 1.765 ns in the seventh run).
Slew passed: the fold write data pins now have their own buffers. Hold,
recovery and output hold passed in both modes at every corner (worst hold
+0.035 ns at fast).

Diagnosis
---------

Setup. The global-route stage read -0.475 ns at the slow corner after its
repair, and the extracted routed layout read -1.268 ns (the first ECO
round's own timing, which agrees with sign-off's on the same layout to the
picosecond: extraction with the kit's rules scaled by 1.12 gives sign-off's
wire capacitance). Two causes:

- The flow estimated wires with the platform's values, which are the
  nominal extraction, while sign-off scales capacitance by 1.12 at the slow
  corner; and the platform gives Metal5 half of Metal4's capacitance,
  although the technology LEF gives both one thickness and width. On the
  seventh run's layout, long nets (over 50 fF) extracted at the slow corner
  came to 1.18 to 1.22 times their global-route estimate (median; 1.64 to
  1.89 at the 90th percentile). With Metal5 at Metal4's value and both scaled
  by 1.12 the same nets came to 0.93 to 0.96 (1.16 to 1.17).
- Each ECO round judged its own repair wrongly. Pin swaps moved nets to
  pins that their extracted wires did not reach, and repair_design's new
  buffers made nets without extracted wires (EST-0027), which the resizer
  times without wire delay. The first round claimed +0.064 ns and its routed
  result was -0.65 ns; the second claimed +0.022 ns after repair_design had
  put ``wire27094`` on the failing path, and sign-off read -0.461 ns. On the
  seventh run's database, by contrast, a round that only sized cells claimed
  +0.056 ns and its routed, extracted result was +0.03 ns.

Capacitance. ``place19703`` (a repair buffer, 600 fF limit) was within its
limit on the second round's wires and at 600.1 fF on the final ones.

Fixes for the next run (commit ``ddb66f9``): the flow's wire values are
set again for each corner, as sign-off extracts them (Metal5 at Metal4's
capacitance, times 1.12 at slow and 0.88 at fast); the ECO sizes cells only
(no repair_design, no pin swaps, no last-gasp pass) and upsizes every driver
within a tenth of its slew or capacitance limit, found on wires scaled by
1.232.

=================================  ====================  ====================
Figure                             Seventh run           Eighth run
=================================  ====================  ====================
Checks passed                      26                    26
Func setup, slow                   -0.080 ns (2)         -0.461 ns (46)
Hold, both modes, fast             +0.031 ns             +0.035 ns
Slew and capacitance pins over     2 and 7               0 and 1
clk_core skew, slow                0.620 ns              0.465 ns
Lane insertion, slow               1.015 to 1.059 ns     0.993 to 1.038 ns
Gray time base spread, slow        1.698 to 1.765 ns     0.394 to 1.049 ns
Static IR drop                     2.23% at 94.0 mW      2.54% at 94.8 mW
Synthesized cells                  59,997                60,037
Die area                           3,586,764 um2         3,586,764 um2
=================================  ====================  ====================
