Third full sign-off run
=======================

``make signoff`` ran from a clean clone of commit ``4a50d5e`` (the second
run's RTL with the capture registers under the SRAM read pins, repair in
both modes and the clock fanout split, none of which had been routed
before), on 6 threads.

.. code-block:: text

   FAIL  slack        33 of 40 items passed
         fail setup/func/slow_1p08V_125C: -1.0708 ns, u_fold_hist.captured[1] to
           u_fold_hist.last_value[0]; 153 of 15727 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.013108 ns, u_fold_hist.older_value[63] to
           u_fold_hist.u_fold_bank0.u_macro/A_DIN[31]; 3 endpoints
         fail output_hold/shift/slow_1p08V_125C: -1.5276 ns, u_fifo3.storage[0][0] to
           scan_out[2]; 77 of 77 endpoints miss
         fail pending/recovery/shift/slow_1p08V_125C: nothing fails under the pending row
   FAIL  clocks       23 of 25 items passed
         fail slew/func/typ_1p20V_25C: 181.82 ps (at most 150), u_llr_buffer.captured[109]/CLK
   OPEN  electrical   6 of 19 items passed
         fail slew/func/slow_1p08V_125C: 31 pins over; worst
           u_fold_hist.u_fold_bank0.u_macro/A_ADDR[5] 1.274 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 28 pins over; worst place22327/X 420.7 fF
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
         yosys: final.v: Cannot add cell `\clkbuf_split_0_clknet_0_ahb_clk' because a
         signal with the same name was already created
   FAIL  parasitics: 2 of 68974 loaded nets have no parasitics: clkbuf_split_0_clknet_0_ahb_clk, ...
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  goals        2 of 2 items passed (die area within the frozen outline, throughput)
   PASS  mutants, coverage, bench, lvs, routing, macros, antenna, grid, placement,
         sdc, constrained, exceptions, corners, size, design
   SIGNOFF FAIL carabid_pcr (not signed off): 17 passed; failed: gatesim, equiv, rtl,
     structure, crossings, power, ir, parasitics, slack, clocks; open: electrical, record

Recovery in the shift mode passed: the pending row for it was stale. The
other failures had these causes, each taken up at its source since; the fourth run judges the fixes.

- The clock fanout split gave a buffer and its output net one name. The
  database holds both, but the Verilog netlist does not read back, which
  stopped every check that reads it. The net is now named apart.
- Setup: the worst paths were ripple-carry chains (24 gate levels in the
  fold increment, 40 stages in the LLR difference), because the second
  Yosys ``synth`` call had no Kogge-Stone map (``route_global_synthesis``).
  The fold banks' write pins were driven by the increment, so their hold
  delay cells sat on its path; they are now registers.
- Output hold in the shift mode: the minimum output delay of -2.0 ns
  required outputs to hold until 2 ns after the clock. The tester's strobe
  is now in the specification and the constraints (minimum output delay
  8.0 ns).
- Clock slew: the capture registers along an SRAM channel shared a leaf
  net 180 um long. Leaf nets over 150 um are now split in two.
- Electrical: the fold banks' address pins were driven from logic far from
  the banks. Their write pins now come from registers fixed under the pins,
  and an ECO stage repairs slew and capacitance on the extracted layout.

==================================  =====================  =====================
Figure                              Second run             Third run
==================================  =====================  =====================
Func setup, slow                    -0.621 ns (76)         -1.071 ns (153)
Func hold, fast                     -0.096 ns (2)          -0.013 ns (3)
Shift hold, fast                    -0.600 ns (325, slow)  -0.013 ns (3)
Shift output hold, slow             -0.444 ns              -1.528 ns (77)
Shift recovery, slow                -0.337 ns (37)         passes
Clock-pin slew, typical             passes                 181.8 ps (1 pin)
==================================  =====================  =====================

The checks that read the netlist (rtl, equiv, crossings, gatesim, power, IR)
did not run, and the own checks of ``make signoff`` ran on this layout only
as far as recorded in ``runs/runs.csv``.
