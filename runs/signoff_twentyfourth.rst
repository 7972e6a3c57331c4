Twenty-fourth sign-off run: release 1.6's layout, not signed off
=================================================================

The last ECO round of ``flow/eco.tcl`` at commit ``d1ae52b`` ran from the
twenty-second run's second round (``6_eco2``). It opened the incremental
global routing first, gave ``repair_design`` the 5 nets whose drivers were
over a slew or capacitance limit on the pessimistic wires (it resized 3
cells and inserted no buffer), and put two ``sg13g2_buf_1`` ahead of the
clock pin of ``u_llr_buffer.held[10]``. ``make signoff KEEP_BUILD=1
THREADS=7 SIGNOFF_FLAGS=--record`` then ran from a clone of ``d1ae52b``
dated before the build. The make process was stopped by mistake during
sign-off, so the own checks and views ran after it from the same clone,
with the same targets and order as ``make signoff``.

Verdict
-------

::

   FAIL  electrical   17 of 19 items passed, 406 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _088909_/A1 2.519 ns (at most 2.507), _090524_/A 2.519 ns (at most 2.507)
   PASS  slack        42 of 42 items passed, 407 s
   OPEN  gatesim      22 of 24 items passed, 1441 s
         fail synth/test=drift,track_low_signal: fails from seed2: BENCH FAIL, ... [open: ...]
   PASS  drc          3 of 3 items passed, 2137 s
   figures: ... synth_cells=61351 ... cell_area_um2=1.1746e+06 wire_length_um=4.1108e+06 power_mw=95.718 period_ns=7.5 setup_slack_ns=0.0505 hold_slack_ns=0.03093 ...
   SIGNOFF FAIL carabid_pcr (not signed off): 27 passed; failed: electrical; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Sign-off took 36 minutes. Every other check passed: lock, design, size,
structure, antenna, placement, equiv, bench (21 of 21), crossings, grid,
parasitics, corners, slack, constrained, clocks, exceptions, sdc, routing,
macros, power, lvs, coverage (98.8% and 97.4%), ir (0.118% and 0.136%),
rtl, mutants (30 of 30, 17 of 20) and drc.

The record that ``--record`` wrote in the clone was not kept, since the
layout fails.

Own checks
----------

::

   check_clock_tree: clk_core    5335 sinks, insertion 2.466 ns, skew 0.616 ns (early to late 0.796 ns)
   check_clock_tree: FAIL clk_core skew 0.616 ns over 0.60 ns
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 1.119 ns (FIFO 0 write pointer), worst delay 1.953 ns (FIFO 0 write pointer), parasitics extracted
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.470 ns (FIFO 0 write pointer), worst delay 0.789 ns (FIFO 0 write pointer), parasitics extracted
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

The views were built while sign-off was still running, so their SPEF is
the flow's extraction, as their first lines say, and not sign-off's.

Cause and next step
-------------------

The useful skew that closes the LLR buffer's count-to-held path (it missed
by 0.097 ns after sizing in the first two rounds, and the kit has no
stronger NAND3, NAND4, XNOR2 or O21AI) costs ``clk_core`` its skew budget:
the tree's spread was 0.40 ns, and 0.2 ns on one register takes it to
0.616 ns against the specification's 0.6 ns. That path wants a fix in the
logic or its placement, not in the clock. The remaining slew miss is one
NOR net in the fold channel, 0.5% over its limit after ``repair_design``
resized its loads, which needs a buffer that the repair did not place. The
gatesim miss is listed in ``signoff/pending`` (``track_low_signal``; the
README gives its evidence).

==========================  ==========================  ==========================
Figure                      Twenty-second run           Twenty-fourth run
==========================  ==========================  ==========================
setup slack (slow)          -0.018 ns                   +0.0505 ns
hold slack                  +0.031 ns                   +0.031 ns
unrouted nets               1 (skew buffer)             0
slew over limit             6 pins, 3.119 ns worst      3 pins, 2.519 ns worst
capacitance over limit      1 pin, 334.8 fF             0
``clk_core`` skew           not checked                 0.616 ns
==========================  ==========================  ==========================
