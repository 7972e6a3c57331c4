Fifth full sign-off run
=======================

``make signoff`` ran from a clean clone of commit ``8d18bab``, on 6 threads,
in 115 minutes. Before the sign-off stage the checkout was fast-forwarded to
``6dcb44e``, which changed only the bench (the fold mutant's scenario), the
run records and the pending list, so sign-off read the narrowed pending
list. The layout has the lane clusters, the new synthesis mapping, the
registered fold writes with kept Kogge-Stone increments, the revised lane
tracking and the ECO stage.

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.12144 ns, u_fifo3.read_gray[3] to
           u_fifo3.rd_entry[16]; 4 of 16682 endpoints miss, by 0.199 ns in all
   FAIL  electrical   8 of 19 items passed
         fail slew/func/slow_1p08V_125C: 12 pins over; worst
           u_llr_buffer.u_llr_ram0.u_macro/A_ADDR[1] 2.227 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 20 pins over; worst place20255/X 337.7 fF
         fail port_buffers: 1 ports meet logic with no buffer or pad between: test_clk
   FAIL  goals        1 of 2 items passed
         fail die_area_um2: 3.66e+06 (at most 3.5868e+06)
   OPEN  record       0 of 1 items passed
   PASS  design, size, structure, placement, grid, crossings, equiv, antenna,
         parasitics, corners, macros, bench, lvs, clocks, constrained,
         exceptions, sdc, power, coverage, rtl, ir, routing, gatesim,
         mutants, drc
   SIGNOFF FAIL carabid_pcr (not signed off): 25 passed; failed: slack,
     electrical, goals; open: record

Every hold, recovery, removal and output-hold item passed in both modes at
all three corners, as did the clock slew, the crossings and equivalence. The
own checks:

.. code-block:: text

   check_clock_tree: lane_clk0    746 sinks, insertion 1.028 ns, skew 0.144 ns
   check_clock_tree: lane_clk3    746 sinks, insertion 0.976 ns, skew 0.018 ns
   check_clock_tree: FAIL clk_core skew 0.825 ns over 0.60 ns
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 1.348 ns
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.465 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   chain_description: FAIL chain 7: u_ahb_slave.hrdata[11] has no clock port behind it

The misses and what followed:

- Outline: the floorplan still sized the L from the cell area at 53%, and
  the RTL had grown since the freeze, so the die came out at 2,420.64 x
  1,512.00 um. The floorplan now takes the frozen outline (54.1% full).
  The larger die also moved the TopMetal1 straps off the feed points, which
  raised the IR drop to 1.74%.
- Setup: four endpoints of the FIFO head register, through a 0.73 ns hold
  delay cell that repair had put there for a test_clk capture path that no
  sign-off mode has. The repair constraints now leave those paths out.
- Electrical: the LLR RAMs' shared write address reached 2.2 ns of slew at
  the SRAM pins, whose Liberty sets no limit for repair to see, and test_clk
  had no port buffer. The ECO now buffers each such pin and test_clk, and
  repairs capacitance in two rounds with a larger margin.
- clk_core skew: the split of a delay buffer's net by span added a stage to
  its branch; the split now takes flop nets only. Not confirmed before the
  next run.
- Chain description: repair had buffered test_mode on its way to the clock
  muxes, which the tracer did not follow; it now does.

=================================  ====================  ====================
Figure                             Third run             Fifth run
=================================  ====================  ====================
Func setup, slow                   -1.071 ns (153)       -0.121 ns (4)
Func and shift hold, fast          -0.013 ns (3)         +0.039 ns
Shift output hold, slow            -1.528 ns (77)        passes
Clock-pin slew, typical            181.8 ps              80.3 ps worst
Lane insertion, slow               1.21 to 1.42 ns (CTS) 0.976 to 1.059 ns
clk_core insertion and skew, slow  2.46 and 0.58 ns      2.526 and 0.825 ns
Checks passed                      17                    25
=================================  ====================  ====================
