Thirty-second sign-off run: release 1.6 with the bench's check after a rise of enable, SIGNOFF PASS
===================================================================================================

``make signoff THREADS=7 CPUS=0-6 SIGNOFF_FLAGS=--release`` ran from a
clean checkout of commit ``1f33135`` with an empty build folder (14:54 to
17:11): the layout (1 hour 40 minutes), sign-off under the release bars
against release 1.6's record (27 minutes), then each own check and the
views, all in the one run. No stage was repeated by hand. CI (``.ci/run``
from an empty home, on the other 7 cores) ran at the same commit beside
the layout.

Commit ``1f33135`` changes only the bench. After ``RX_CTRL.enable`` rises
over a whole codeword and part of the next, ``backpressure`` keeps the
decoder held while the lanes write one more codeword, checks that
``LLR_DROPPED`` rose by exactly the discarded part plus one count for
each later word, and checks that both codewords arrive whole with
``llr_last`` at words 511 and 1023. With the rise's update of the held
count made empty in ``rtl/llr_buffer.sv``, the bench at RTL fails both
checks:

::

   backpressure: 514 symbols after the rise, LLR_DROPPED rose by 647
   CHECK FAILED at 714672.300 ns: LLR_DROPPED rose by 647 after 514 symbols of the held buffer, expected 137
   CHECK FAILED at 723851.250 ns: 514 words delivered after enable rose over a whole codeword, expected 1024

and with the RTL as it is the run prints ``LLR_DROPPED rose by 137`` and
``1024 words delivered after``. The run also passes from random initial
values (``+verilator+rand+reset+2``) with ``+verilator+seed`` 1 to 7.

Verdict
-------

::

   PASS  equiv        6 of 6 items passed, 365 s
   PASS  lvs          10 of 10 items passed, 622 s
   PASS  slack        42 of 42 items passed, 794 s
   PASS  bench        21 of 21 items passed, 1107 s
   PASS  coverage     3 of 3 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1215 s
         note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  gatesim      24 of 24 items passed, 1390 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, placement,
structure, antenna, grid, macros, parasitics, electrical, corners,
routing, crossings, power, exceptions, constrained, clocks, sdc and rtl.
Coverage reads lines 98.762% and branches 97.817%; mutants 30 of 30 and
17 of 20 in control logic (survivors 101, 105 and 109, as before). The
bench's runs took 38.3 s together (``rtl_simulation_s``), and ``bench``
gave no note. Under the release bars sign-off's ``drc`` left out the
kit's extra rules and the density check, as its notes say; the project
has no check of its own for them.

Own checks and views
--------------------

::

   check_clock_tree: clk_core    5335 sinks, insertion 2.405 ns, skew 0.532 ns (early to late 0.714 ns)
   check_clock_tree: lane_clk0    746 sinks, insertion 0.982 ns, skew 0.145 ns (early to late 0.230 ns)
   check_clock_tree: lane_clk2    746 sinks, insertion 1.037 ns, skew 0.039 ns (early to late 0.138 ns)
   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 1.288 ns (FIFO 2 read pointer), worst delay 2.598 ns (FIFO 2 write pointer), parasitics extracted
   check_clock_tree: clk_core    5335 sinks, insertion 1.121 ns, skew 0.332 ns (early to late 0.411 ns)
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.487 ns (FIFO 3 read pointer), worst delay 1.059 ns (FIFO 2 write pointer), parasitics extracted
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Figures
-------

Every figure equals the thirty-first run's and the record's: setup
+0.0525 ns (func, slow), hold +0.0303 ns (shift, fast), power 95.73 mW,
IR drop ``VDD`` 0.137% (1.65 mV), 61,460 synthesized cells, cell area
1,181,762 um2, wire 4,063,081 um, 0 router violations. The layout
picture drawn by ``scripts/layout_picture.py`` from this run's final DEF
is byte for byte ``runs/routed.png``.

CI at the same commit: ``4 passed, 0 failed`` in 13 minutes 46 seconds
(function 597 s, flow 825 s), on cores 8 to 14 while the layout ran.
