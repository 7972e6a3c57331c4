Ninth full sign-off run
=======================

``make signoff THREADS=7 CPUS=8-14 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit ``ddb66f9`` in 106 minutes, with the pending list empty. It
brought the wire estimates of every stage before routing set to sign-off's
extraction at each corner (Metal5 at Metal4's capacitance, times 1.12 at
slow and 0.88 at fast), and an ECO that only sizes cells, with no
repair_design and no pin swaps, and upsizes the drivers within a tenth of a
slew or capacitance limit.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  clocks       23 of 25 items passed
         fail slew/func/typ_1p20V_25C: 172.27 ps (at most 150),
           u_fold_hist.u_fold_bank1.write_address[5]$_DFF_PN0_/CLK; 1 of 8224
           pins over
         fail slew/shift/typ_1p20V_25C: the same pin
   PASS  drc          3 of 3 items passed, 1731 s
   PASS  design, size, structure, grid, parasitics, corners, placement,
         crossings, antenna, equiv, macros, constrained, exceptions, sdc,
         routing, lvs, coverage, bench, power, rtl, gatesim, ir, mutants,
         goals
   N/A   record       18 figures were written to runs/signoff.csv, not
         compared
   SIGNOFF FAIL carabid_pcr (not signed off): 27 passed; failed: clocks

   check_clock_tree: clk_core    5172 sinks, insertion 2.369 ns, skew 0.429 ns
   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread
     1.057 ns (FIFO 2 read pointer), worst delay 2.132 ns
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread
     0.405 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Setup passed at every corner in both modes (+0.112 ns worst at slow) and
hold too (+0.009 ns worst), with every electrical limit met. The record
that this run wrote is not committed, since the run failed.

Diagnosis
---------

The calibrated estimates turned the routed result around. Global route read
-1.03 ns before its repair and -0.974 ns after it (the LLR buffer's 32-level
output count path, whose short nets the global-route estimate now
overstates), and the routed, extracted layout read -0.072 ns (-0.157 ns
total) at the first ECO round, against -1.268 ns in the eighth run. The
first round sized 3 cells and the second found setup met and only resized
one hold cell.

The one miss is a clock pin. The tree builder hung
``u_fold_hist.u_fold_bank1.write_address[5]`` directly on an upper tree net
(``clkbuf_7_4__f_core_clk_regs``, a buf_16 190 um away, with five leaf
buffers as its other loads): 200 ps of slew at the slow corner, 172 ps at
the typical corner against 150 ps. The ECO upsized clock drivers only above
190 ps at slow, taken as the typical limit, and had no step for a driver
that is already the largest. Fixed in commit ``055f4c0``: the threshold is
170 ps at slow, and such a pin gets a buffer of its own beside it.

The hold repair in the first ECO round legalized the layout by itself and
moved 181 cells that kept their master, whose nets the stage did not take
off; every pin of those cells was in contact with its net's wires in the
round's result (a script that compared the two databases), and sign-off's
routing and LVS checks passed. Commit ``055f4c0`` takes their nets too.

The static IR drop rose to 2.99% (35.8 mV) at 94.9 mW, against the 3%
limit, from 2.54% in the eighth run.

=================================  ====================  ====================
Figure                             Eighth run            Ninth run
=================================  ====================  ====================
Checks passed                      26                    27
Func setup, slow                   -0.461 ns (46)        +0.112 ns
Hold, both modes, fast             +0.035 ns             +0.009 ns
Slew and capacitance pins over     0 and 1               0 and 0
Clock pins over 150 ps (typical)   0                     1
clk_core skew, slow                0.465 ns              0.429 ns
Lane insertion, slow               0.993 to 1.038 ns     0.975 to 1.049 ns
Static IR drop                     2.54% at 94.8 mW      2.99% at 94.9 mW
Global route to routed, clk_core   -0.475 to -1.268 ns   -0.974 to -0.072 ns
=================================  ====================  ====================
