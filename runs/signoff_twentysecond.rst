Twenty-second sign-off run: the first layout of release 1.6
===========================================================

``make signoff KEEP_BUILD=1 THREADS=7 CPUS=0-6 SIGNOFF_FLAGS=--record`` ran
from a clone of commit ``519ff9b``, dated before the build, on the layout
that ``make layout`` had built from the repaired RTL (``rtl/`` and ``flow/``
as at that commit): global routing with Metal3 at 0.35 and the second
repair round, detailed routing to 0 violations, and the three ECO rounds.
Sign-off took 30 minutes. The own checks and views that follow it were
stopped, since the verdict already called for a new last ECO round.

::

   SIGNOFF FAIL carabid_pcr (not signed off): 23 passed; failed: gatesim, routing, lvs, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

   fail opens: 1 of 71345 signal nets open: clkbuf_skew_0_out (u_llr_buffer.held[10]$_DFF_PN0_/CLK on Metal1 at 2080.758 908.835 um does not reach clkbuf_skew_0/X)
   fail slow_1p08V_125C: 1 of 70806 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_skew_0_out
   fail setup/func/slow_1p08V_125C: -0.018342 ns (at least 0), u_llr_buffer.output_count[0]$_DFF_PN0_/Q to u_llr_buffer.held[10]$_DFF_PN0_/D; 1 of 17080 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst sram_pin_buffer_83/A 3.119 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _073847_/Y 334.8 fF (at most 300)
   fail synth/test=drift,track_low_signal: fails from seed2: BENCH FAIL

Causes
------

- The last ECO round made the skew buffer of ``u_llr_buffer.held[10]``
  before it opened the incremental global routing, so the router never saw
  the buffer's output net, which stayed unrouted (routing, LVS, parasitics).
  The LLR buffer's count-to-held path, a 30-gate chain whose NAND3, NAND4,
  XNOR2 and O21AI drivers have no stronger cell in the kit, had stopped at
  -0.097 ns in the first two rounds; one ``sg13g2_buf_1`` gave it only
  0.08 ns.
- Two nets of the fold channel came out of routing over their limits (3.1
  ns of slew into an SRAM pin buffer, 335 fF on a NOR4 output). The ECO
  only upsizes buffers, inverters and flops, and neither driver has a
  stronger cell.
- ``track_low_signal`` failed at gatesim's second seed of its run, on the
  synthesized and final netlists alike. The scenario, alone, fails 1 of 16
  seeds (seed 7) with the present bench; the bench of release 1.5 passes
  the same seeds on both RTLs, and the present bench fails them on release
  1.5's RTL. The bench's new scenarios shifted the photon draws, and some
  draws make lanes at +/-100 ppm with 2 photons a lane a symbol and a
  threshold of 7 leave their slot's centre quarters (296/256 slot from the
  mean at worst). It is listed in ``signoff/pending``.

Fixes for the next run
----------------------

The last ECO round now opens the incremental routing first, buffers the
nets that upsizing leaves over a limit on the pessimistic wires
(``repair_design``), and gives a register two ``sg13g2_buf_1`` of clock
delay (``flow/eco.tcl``, ``ECO_LAST_ROUND``).

Figures
-------

==========================  ==========================
Figure                      Value
==========================  ==========================
synthesized cells           61,351
cell area                   1,174,600 um2
wire length                 4.11 m
power                       95.713 mW
setup slack (slow)          -0.018 ns
hold slack                  +0.031 ns
DRC, antenna, IR, power     pass
bench, coverage, mutants    pass (21 of 21; 30 of 30 and 17 of 20)
==========================  ==========================

The record that ``--record`` wrote in the clone was not kept.
