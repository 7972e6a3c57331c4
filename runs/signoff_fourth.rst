Fourth full sign-off run
========================

``make signoff`` ran from a clean clone of commit ``fd81e14`` (the lane
clusters, Kogge-Stone and Booth synthesis, the registered fold writes, the
revised lane tracking and the new ECO stage) on 5 threads. It stopped in
the routing stage after 12.6 minutes:

.. code-block:: text

   route: slow  clk_core       setup   -0.857 hold   -0.336
   route: slow tns -21.017 ns
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   make[1]: *** [flow/backend.mk:32: build/flow/6_route.odb] Error 1

The full global route before it had no overflow (Metal2 51%, Metal3 50%).
The stop came from ``repair_design`` at global route, whose incremental
routes met a crowded spot. A trial on the same commit (``t3``) stopped at
the same place. Its worst path before repair was the fold increment
(``u_fold_hist.older_value[32]`` to ``u_fold_hist.u_fold_bank0.write_data[26]``,
-1.23 ns): 18 levels of a carry chain and a four-buffer broadcast of the
carry out, because synthesis had folded the adder's prefix tree back into a
ripple chain across the SRAM channel.

Two changes followed. The fold increments are now a module with a kept
Kogge-Stone prefix (commit ``f1bd37d``), which took the trial's clock-tree
slack before repair from -1.79 to -0.71 ns and after it from +0.06 to
-0.01 ns, and global route before repair from -0.86 to -0.44 ns. The repairs
at global route now go on past an incremental routing stop, and the full
routing after them routes every net again (commit ``8d18bab``).

No check of sign-off ran on this run.
