Sixth full sign-off run
=======================

``make signoff`` ran from a clean clone of commit ``7386aef`` (the frozen
outline taken by the floorplan), on 8 threads. Before the clock tree stage
the checkout was fast-forwarded to ``7a0182a``, which changed the clock
span split and the chain description, so the tree was built with them.

.. code-block:: text

   FAIL  slack: setup/func/slow_1p08V_125C -0.082998 ns, u_fifo3.read_gray[3] to
           u_fifo3.rd_entry[16]; 2 of 16682 endpoints miss
         hold/shift/slow_1p08V_125C -0.68942 ns, u_ahb_slave.bus_req to
           u_csr.u_req_sync.stage1; 283 of 16675 endpoints miss
   FAIL  lvs: 9 opens: test_clk_port_buffer_out is in 12 pieces, ...
   FAIL  routing: 9 of 69425 signal nets open
   FAIL  parasitics: 9 of 68889 loaded nets have no or partial parasitics:
           sram_pin_buffer_4_out, ...
   FAIL  electrical: slew 6 pins over (worst _088192_/B 3.523 ns), capacitance
           13 pins over (worst u_llr_buffer.captured[80]/Q 319.2 fF)
   FAIL  clocks: slew/func/typ_1p20V_25C 156.94 ps (at most 150),
           u_fold_hist.g_increment[1].u_captured.value[12]/CLK; 1 pin

DRC, the outline goal, crossings, equivalence, gate-level simulation,
mutants and IR drop passed; sign-off's verdict was FAIL with 22 checks
passed. The own checks:

.. code-block:: text

   check_clock_tree: lane_clk0    746 sinks, insertion 1.033 ns, skew 0.143 ns
   check_clock_tree: FAIL clk_core skew 0.693 ns over 0.60 ns
   check_gray_buses: FAIL time base to lane 3: spread 2.418 ns over 1.50 ns
   check_gray_buses: FAIL at the slow corner: 4 failures, 12 of 12 buses found
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.833 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains

The Gray time base into the four lanes missed its spread limit at the slow
corner (1.74 to 2.42 ns, against 1.35 ns in the fifth run); the FIFO
pointers passed. The time base leaves one register for all four lanes, so
its bits' wires differ in length, and nothing in the flow holds them
together. The outline now holds (2,396.16 x 1,496.88 um). Two changes of
this run went wrong and are undone:

- The repair constraints had left out the flops' functional inputs under
  test_clk, on the reading that sign-off's shift mode holds scan_en at 1.
  Sign-off times those inputs in the shift mode all the same, so 283 hold
  paths (crossings of the functional clocks, which share test_clk there)
  were left unrepaired. The exception is gone again.
- The ECO stage put buffers at the SRAM pins and at test_clk on the routed
  database. The router left 9 of their nets open, which LVS and routing
  report. The buffers now go in before placement, fixed under the pins.

Setup at the FIFO head register improved from -0.121 ns to -0.083 ns.
