Route stage with shared SRAM tie cells
======================================

Release 1.6's second layout starts from commit ``9d32b70``: the LLR
buffer's held count is formed for each outcome with and without the take
(equal to the module before by ``scripts/equiv_registers.sh``), and the
last ECO round no longer delays register clocks. A first build of that RTL
(commit ``8df19b6``) had made the take a register enable of ``held`` and
read -0.315 ns from ``llr_ready`` at placement; it was stopped in the route
stage. Each build ran with ``THREADS=7``.

.. code-block:: text

                                twenty-fourth run's layout   9d32b70
   placement, clk_core setup    -0.018 ns                    +0.261 ns
   tree, before its repair      -0.973 ns, tns -23.9 ns      -0.827 ns, tns -16.0 ns
   first global routes          -1.930 ns (LLR buffer)       -1.119 ns (symbol_hist to llr_unit)

The LLR buffer's count-to-held class, -1.930 ns on 40 endpoints at the
first global routes of the twenty-fourth run's layout, is no longer among
the failing classes.

The route stage then stopped. Its first global routing had no overflow,
but the hold repair on it stopped with GRT-0232, and the full routing
after the repair overflowed by 7 (Metal2 2, Metal3 3, Metal5 2) and ended
with GRT-0116. Every overflowing gcell lay in one column of the fold
channel, x 374.4 to 388.8 um and y 158.4 to 230.4 um, where the A port's
address and control pins of both fold banks stand (x 375 to 400 um, on
both banks' facing edges).

Two global-route runs on the same tree (``make global-route``) judged the
routing capacity first:

.. code-block:: text

   fold channel region adjustment    Metal2 12.9 M of resource against 0.21 M: not usable, stopped
   Metal2 0.6, Metal3 0.3            overflow 1 (Metal5, x 374.4 to 381.6 um, y 194.4 to 201.6 um)
   and Metal5 0.1                    overflow 3 (Metal3 1, Metal5 2, the same column)

The router's region adjustment (``set_global_routing_region_adjustment``
over the channel) gave Metal2 and Metal3 capacities sixty times the
layer's, so it was not used. Lower layer adjustments moved the overflow
but kept it in the same column, which pointed at the demand there.

About half of the nets in the overflowing gcells were tie nets of SRAM
pins (BIST inputs, bit masks, the read port's data in, ``A_DLY`` and
``B_DLY``). The scan stage gave each tied pin a tie cell of its own 5 um
away, but the rows under the pins hold the capture registers and pin
buffers, so legalization put 1,342 of the 1,524 tie cells over 15 um from
their pin, 82 of them in the middle of the fold channel, with wires along
it (``A_BIST_CLK`` of fold bank 1 at x 384.6 um tied from x 365.3 um, for
one).

The scan stage now lets neighbouring SRAM pins of one value share a tie
cell, up to 8 pins within 12 um (``flow/scan_stitch.tcl``, commit
``e1878bc``). It merged 1,050 tie cells. The tree's timing was unchanged
(-0.58 ns after its repair, as before), and the route stage passed its
gate with no overflow in any of its three global routings:

.. code-block:: text

   first global routing         overflow 0, demand 542,582 (546,010 before)
   after the first repair       overflow 0
   after the second repair      overflow 0
   gate, slow corner            clk_core -0.028 ns, path delay -0.124 ns (lane reset to lane 3), tns -1.015 ns
