Lane clusters at the clock tree
===============================

The lane trees missed the specification's 1.2 ns of insertion in every full
run so far (1.09 to 1.30 ns at sign-off), because each lane's 768 flops were
spread over the die: in the third run's placement the farthest flop of lane
3 lay 1,539 um from its clock mux, and the median 555 um. Each lane's 33 pins
were also spread over half a notch face.

The floorplan now puts each lane's pins in one group of 125 um around its
clock pin. Before global placement, each lane's flops, found on its clock
mux's output net, are fixed as a cluster beside its pins: the receiver's
input stage nearest the pins, then the FIFO storage with the 16 words of
each bit together, then the rest, each flop on every other site so that
the placer can put their logic between them. The lane's clock mux is held
at its pin. The cluster is 340 um along the face and about 300 um deep.

.. code-block:: text

   place: lane 0, 745 flops in 89 sites along the face and 9 away from it, 302 um deep
   place: lane 2, 745 flops in 10 sites along the face and 75 away from it, 284 um deep
   check_clock_tree: lane_clk0    746 sinks, insertion 0.982 ns, skew 0.156 ns
   check_clock_tree: lane_clk3    746 sinks, insertion 0.984 ns, skew 0.022 ns

Both figures come from ``scripts/check_clock_tree.tcl`` on the clock-tree
database at the slow corner, with placement parasitics, on the third run's
netlist (trial ``exp1``).

==================================  ====================  ====================
Figure                              Third run (CTS)       Lane clusters (CTS)
==================================  ====================  ====================
Lane insertion, slow                1.209 to 1.418 ns     0.974 to 0.984 ns
Lane skew, slow                     0.161 to 0.251 ns     0.019 to 0.156 ns
Farthest lane flop from its mux     1,104 to 1,225 um     423 to 452 um
clk_core insertion and skew         2.460 and 0.582 ns    2.507 and 0.556 ns
==================================  ====================  ====================

At global route this trial missed setup by 2.34 ns in the LLR unit's
multiply, which led to the synthesis record ``route_global_synthesis``. The
lane insertion has not yet been measured on a routed layout with extracted
parasitics.
