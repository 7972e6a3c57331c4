Seventh full sign-off run
=========================

``make signoff`` ran from a clean clone of commit ``53e6244`` on 8 threads, in
107 minutes,
with the frozen outline, the SRAM pin buffers and the test_clk buffer placed
before routing, and the repair constraints that time test_clk captures. The
layout reached GDS and sign-off ran every check.

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.080036 ns, u_fifo0.rd_entry[13] to
           u_deskew0.read_raw[19]; 2 of 16682 endpoints miss, by 0.112 ns in all
   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst
           u_fold_hist.u_fold_bank1.u_macro/A_DIN[13] 0.8275 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
           u_llr_buffer.captured[117]/Q 321.7 fF (at most 300)
   PASS  drc          3 of 3 items passed, 1889 s
   PASS  goals        2 of 2 items passed (die area within the frozen outline)
   OPEN  record       0 of 1 items passed
   PASS  design, size, structure, antenna, grid, equiv, crossings, placement,
         parasitics, corners, coverage, clocks, constrained, exceptions, sdc,
         macros, bench, lvs, routing, power, gatesim, ir, rtl, mutants
   SIGNOFF FAIL carabid_pcr (not signed off): 26 passed; failed: slack,
     electrical; open: record

Every hold, recovery, removal and output-hold item passed in both modes at
all corners (worst hold +0.031 ns at fast). The die is the frozen 2,396.16 x
1,496.88 um, filled to 51.0% at the end (sign-off's figure). Static IR drop
is 2.23% (26.8 mV) at 94.0 mW with the chip's feed every 100 um.

.. code-block:: text

   check_clock_tree: clk_core    5136 sinks, insertion 2.356 ns, skew 0.620 ns
   check_clock_tree: FAIL clk_core skew 0.620 ns over 0.60 ns
   check_clock_tree: lane_clk0    746 sinks, insertion 1.059 ns, skew 0.151 ns
   check_clock_tree: lane_clk3    746 sinks, insertion 1.015 ns, skew 0.020 ns
   check_gray_buses: FAIL at the slow corner: 4 failures, 12 of 12 buses found
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.597 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Of the own checks only the clock-tree check (``clk_core``'s skew) and the
Gray bus report at the slow corner failed; the bad cases, the floorplan
check and the hand-off views ran after them and passed. The Gray time base into the four lanes misses its spread at the slow corner
(1.698 to 1.765 ns against 1.5 ns); the eight FIFO pointer buses pass. The
remaining setup miss is the FIFO head register into the deskew adder, and
the electrical misses are two fold data pins behind their hold delay cells
and seven LLR RAM capture registers driving long nets.

=================================  ====================  ====================
Figure                             Fifth run             Seventh run
=================================  ====================  ====================
Checks passed                      25                    26
Func setup, slow                   -0.121 ns (4)         -0.080 ns (2)
Hold, both modes, fast             +0.039 ns             +0.031 ns
Slew and capacitance pins over     12 and 20             2 and 7
Die area                           3,660,008 um2 (miss)  3,586,764 um2
Lane insertion, slow               0.976 to 1.059 ns     1.015 to 1.059 ns
clk_core skew, slow                0.825 ns              0.620 ns
Gray spread, slow                  1.348 ns              1.765 ns
=================================  ====================  ====================
