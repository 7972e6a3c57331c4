Global route of the repaired RTL
================================

The first layout of the repaired RTL (the hresetn field hold in the AHB
slave, the held event's time in the deskew stage, per-lane request toggles
in the CSR and the close at the fall of ``enable``) stopped at the route
stage's gate before detailed routing:

.. code-block:: text

   route: slow  clk_core       setup    -2.31 hold    -0.05
   route: slow tns -7.042 ns
   Error: route.tcl, 109 route: setup slack -2.3097364674634147 ns at global route, too far from met for detailed routing

Before the repair on the first global routes the worst path was the
window start into an LLR RAM's write enable (-1.310 ns, 4 endpoints), and
the deskew stages' held-event select read -0.658 ns on 57 endpoints. The
repair brought both within -0.42 ns. The -2.31 ns came with the second,
full global routing, on one endpoint in the fold unit's channel between
the two fold banks:

.. code-block:: text

   _074781_/Y (sg13g2_a22oi_1)   cap 0.33 pF   slew 4.18 ns   delay 3.18 ns
   -> _074784_/A (sg13g2_nand2_1), 126 um away in the same channel

The two cells stand 126 um apart, so almost all of the 0.33 pF is a detour
of the net's new global route round the crowded channel, and the repair
that ran before that routing could not see it. The fold unit's RTL did not
change, and the release's layouts had routed the same channel with margin.

The route stage now repairs a second time on the second global routes and
routes globally once more before the gate (``flow/route.tcl``). Its
electrical and path-class reports between the two rounds are
``global_route_electrical_second_routing.txt`` and
``global_route_path_classes_second_routing.txt``.

A second repair on the second routes (with hold repair as in the first
round) fixed the 0.33 pF net, but the third global routing then overflowed
in the same channel and stopped with GRT-0116. Leaving out the second
round's hold repair did not help. After the held-event correction was moved
to the correction of the cycle before (a bench assertion in the fold
histogram showed an event placed in a window in the cycle of its close),
the new netlist showed the same pattern from a clean start:

.. code-block:: text

   before repair   u_lane_rx1 reserved count          -2.263 ns
   second routing  u_fold_hist stage2_bin -> hit_last -10.854 ns  (0.49 pF nets, 12.3 ns slew)
   third routing   overflow 4 (Metal3, horizontal), then GRT-0116

The congestion report of the third routing places every overflow in the
fold channel (y 165 to 223 um, x 374 to 720 um), on fold unit nets, at a
horizontal capacity of 20 against a usage of 21. The channel between the
two fold banks is full on Metal3 at the stage's adjustment of 0.5, so the
router meets it by sending nets round a 703 um wide bank, and a repair that
adds cells there tips it over. The route stage now leaves Metal3 an
adjustment of 0.35.
