Synthesis mapping judged at global route
========================================

The third full run's global route (trial ``exp3``, the third run's tree)
missed setup by 0.89 ns before repair and 0.72 ns after, with 192
endpoints in the LLR unit alone. Its worst paths were long chains of
two-input gates:

.. code-block:: text

   u_fold_hist.last_value[0] -> u_fold_hist.last_value[22]   24 levels of nand2/nor2, -0.719 ns
   u_llr_unit.maximum_zero[23] -> u_llr_unit.word[16]         40 stages, -0.718 ns

The flow asked Yosys for Kogge-Stone carry trees, but only in the first of
its two ``synth`` calls. The adders are mapped in the second, so every adder
and comparator came out as ripple carry. Both calls now take the
Kogge-Stone map, and multipliers are Booth encoded. A delay target for ABC
(5 ns, instead of the delay-biased mapping) was tried on the same trial and
is not used. Both trials also had the lane clusters, the FIFO head register
and the LLR pair compare moved beside the multiply.

============================  ==============  ===================  ===================
Figure (slow corner)          Third run       Kogge-Stone, Booth   and ABC at 5 ns
============================  ==============  ===================  ===================
Synthesized cell area         1,435,892 um2   1,433,449 um2        1,402,991 um2
Placement WNS and TNS         -0.10, -0.60    -0.04, -0.14         -0.09, -0.10
Clock tree WNS (clk_core)     -0.261          +0.051               -0.017
Global route, before repair   -0.887, -155.8  -0.470, -14.8        -0.722, -74.5
Global route, after repair    -0.719, -74.4   -0.385, -1.9         not run
============================  ==============  ===================  ===================

After repair, the worst remaining path at global route is the fold bank's
write data: three hold delay cells in front of ``A_DIN`` (0.65 to 0.78 ns
each at the slow corner) on the segment that the increment shares, -0.385
ns. That is taken up in the fold histogram's RTL, which now drives the
SRAM's write pins from registers.
