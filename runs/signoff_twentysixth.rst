Twenty-sixth sign-off run: release 1.6's second layout, first ECO form
=======================================================================

``make layout THREADS=7`` at commit ``e1878bc`` reused the synthesis,
floorplan, grid and placement of the build at commit ``9d32b70`` (their
inputs' content is the same) and ran the scan stage with shared SRAM tie
cells, the tree, the route stage (``runs/route_shared_ties.rst``), three
ECO rounds and finishing. ``make signoff KEEP_BUILD=1 THREADS=7
SIGNOFF_FLAGS=--record`` then ran from the same clone.

ECO rounds
----------

::

   round 1  before: clk_core +0.058 ns, lane_clk3 -0.243 ns (lane 3 overflow count), tns -0.768 ns
            3 cells upsized for setup, 157 hold buffers (fast hold -0.100 ns on FIFO head entries),
            10 clock buffers beside registers for clock pin slew, 353 nets routed again
   round 2  before: clk_core -0.709 ns (FIFO head entries, behind the hold buffers), tns -2.032 ns
            15 cells upsized, 3 hold buffers, 59 nets routed again
   round 3  before: setup +0.055 ns, hold +0.030 ns; the one net over a slew limit
            (an o21ai_1 west of the LLR RAMs, 2.71 ns on the pessimistic wires) given to
            repair_design, which put a buffer on it; 2 nets routed again

Verdict
-------

::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 4 of 70807 loaded nets have no or partial parasitics (unrouted or open?):
              clkbuf_eco_6_eco1_0_out, net22035, clkbuf_eco_6_eco1_3_out, clkbuf_eco_6_eco1_1_out
   FAIL  lvs          9 of 10 items passed
         fail opens: 3 opens: clkbuf_eco_6_eco1_0_out is in 2 pieces, the smallest with
              u_fifo3.u_write_pointer_sync.stage1[0]$_DFF_PN0_/CLK ...
   FAIL  routing      5 of 6 items passed
         fail opens: 3 of 71346 signal nets open: clkbuf_eco_6_eco1_0_out
              (u_fifo3.u_write_pointer_sync.stage1[0]$_DFF_PN0_/CLK on Metal1 ... does not reach clkbuf_eco_6_eco1_0/X), ...
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=drift,track_low_signal: fails from seed2 ... [open]
         fail final/test=drift,track_low_signal: fails from seed2 ... [open]
   figures: synth_cells=61460 cell_area_um2=1.1817e+06 wire_length_um=4.0637e+06 power_mw=95.768
            setup_slack_ns=0.055327 hold_slack_ns=0.030094
   SIGNOFF FAIL carabid_pcr (not signed off): 25 passed; failed: routing, lvs, parasitics; open: gatesim;
            not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, electrical (19 of 19) among them, so the last
round's buffer mended the one net over its slew limit. The run took 36
minutes. The own checks were stopped once the verdict was read, and the
record that ``--record`` wrote in the clone was not kept.

Cause
-----

The three open nets (and ``net22035`` beside them) are the outputs of the
clock buffers that the first ECO round put beside registers for clock pin
slew. The first two rounds opened the incremental global routing after
those buffers were made, so the router had no guides for their new nets
and left them in two pieces. Every round now opens the incremental routing
before its first new cell (``flow/eco.tcl``, commit ``4c49d2f``), as the
last round did; the twenty-seventh run's layout reruns the three ECO rounds
and finishing from this layout's routed database.
