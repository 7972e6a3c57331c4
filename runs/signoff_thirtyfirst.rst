Thirty-first sign-off run: release 1.6 under the release bars, SIGNOFF PASS
===========================================================================

``make signoff THREADS=7 CPUS=8-14 SIGNOFF_FLAGS=--release`` ran from a
clean checkout of commit ``3f72b6a`` with an empty build folder (03:48 to
06:28): the layout (1 hour 49 minutes), sign-off under the release bars
against release 1.6's record (45 minutes), then each own check and the
views, all in the one run. No stage was repeated by hand.

Verdict
-------

::

   PASS  slack        42 of 42 items passed, 701 s
   PASS  drc          3 of 3 items passed, 889 s
         note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 1094 s
   PASS  bench        21 of 21 items passed, 1183 s
         note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  routing      6 of 6 items passed, 1243 s
   PASS  power        8 of 8 items passed, 1297 s
   PASS  gatesim      24 of 24 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, placement,
structure, antenna, equiv, crossings, parasitics, electrical, corners,
coverage (lines 98.762%, branches 97.817%), clocks, exceptions,
constrained, sdc, grid, macros and rtl. IR drop reads ``VDD`` 0.137%
(1.65 mV) and ``VSS`` 0.133% (1.60 mV); mutants 30 of 30 and 17 of 20 in
control logic (survivors 101, 105 and 109). The record compares every one
of the 18 figures within its 2% and finds none missing. Under the release
bars sign-off's ``drc`` left out the kit's extra rules and the density
check, as its notes say; the project has no check of its own for them.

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

The final DEF and netlist have the same checksums as the thirtieth run's,
so every figure equals that run's and the record's:

==========================  ==========================  ==========================
Figure                      Twenty-eighth run           Thirty-first run
==========================  ==========================  ==========================
verdict                     SIGNOFF OPEN, 28 passed     SIGNOFF PASS, 30 passed (release)
gatesim                     22 of 24                    24 of 24
record                      not applicable              20 of 20
setup slack (slow)          +0.0525 ns                  +0.0525 ns
hold slack                  +0.0303 ns                  +0.0303 ns
power                       95.73 mW                    95.73 mW
``clk_core`` skew           0.532 ns                    0.532 ns
==========================  ==========================  ==========================
