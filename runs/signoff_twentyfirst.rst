Twenty-first sign-off run: three configurations under the release bars
=====================================================================

``make signoff KEEP_BUILD=1 THREADS=7 CPUS=0-6 ECO1_CPUS=7-13
ECO2_CPUS=7-14 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``cdb7a33`` on the working build, whose stages were all up to date, so that
no layout was rebuilt: release 1.3's and ECO 1's final databases are the
nineteenth run's by ``scripts/same_layout.py`` (``0c76d412...`` and
``a705036b...``), and ECO 2's is the twentieth run's (``190d7e98...``). The
clone's files were dated before the build's, since make compares dates and
a checkout dates every file at the time it is made. The run started at
01:41 and ended at 02:59 (78 minutes). It is not the sign-off from a clean
checkout that the release needs, which rebuilds every layout; that run is
still to be made.

Verdicts
--------

::

   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carabid_pcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS carabid_pcr_eco2: 31 passed; not applicable: rebuilt, levels, faults

Each under ``--release``, with ``lock`` and ``record`` passed (record 20 of
20 for each; ECO 2's record is the twentieth run's). ECO 2's ``frozen``
passed 15 of 15 items, and its goals 6 of 6 (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` each 0,
``nets_rerouted`` 12). ECO 1 started once release 1.3's sign-off had
extracted its layout, and ECO 2 once ECO 1's had (02:11), as
``flow/backend.mk`` orders them.

Own checks
----------

On each of the three final databases, every own check passed and every bad
case failed its check::

   check_clock_tree: PASS at the slow corner
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 0.964 ns ...
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.369 ns ...
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/eco2/views
   views-cases: every check failed its bad input

(the lines of ECO 2's log; the release's and ECO 1's read the same, with
their own folders). The floorplan check passed on release 1.3's placed
database and on both ECOs' final databases, and on ECO 2's counted the
spares::

   check_floorplan: spare gates: 4 used, 506 free (used: spare_14_12, spare_4_12, spare_4_2, spare_4_5)
   check_floorplan: PASS build/eco2/eco2_final.odb

ECO 2's clock trees are ECO 1's: ``clk_core`` 5,172 sinks, insertion 2.252
ns and skew 0.395 ns at the slow corner; lanes 0.982 to 1.037 ns and 0.020
to 0.156 ns; ``hclk`` 0.794 ns and 0.014 ns. ECO 2's views are headed
``cdb7a33 (ECO carabid_pcr_eco2 on release 1.4, commit c134fec)``.

ECO 2's timing before and after
-------------------------------

``flow/eco2_timing_report.tcl`` read ECO 1's layout with ECO 1's sign-off
parasitics (before) and ECO 2's with its own (after). Slack in ns, worst
path through each pin:

========================  ========  ========  ========  ========
Pin                       Setup,    Setup,    Hold,     Hold,
                          slow      fast      slow      fast
========================  ========  ========  ========  ========
``bus_rdata[0]/D`` before 1.194     5.017     0.750     0.271
``bus_rdata[0]/D`` after  0.941     4.931     0.750     0.271
``bus_rdata[1]/D`` before 0.903     5.013     0.755     0.272
``bus_rdata[1]/D`` after  0.471     4.860     0.755     0.272
``spare_14_12/X`` after   2.975     5.727     2.095     0.752
``spare_4_12/X`` after    0.471     4.860     1.526     0.538
``spare_4_5/Y`` after     0.941     4.931     1.167     0.435
========================  ========  ========  ========  ========

Bit 1's value now goes out to an AND-OR in spare cluster 4 and back,
which costs 0.43 ns of its 0.90 ns; bit 0's passes an inverter and an
AND-OR-invert there, 0.25 ns. Hold on both is unchanged, so their shortest
paths do not pass through the patch. The block's worst setup (+0.0439 ns)
and hold (+0.0309 ns) are ECO 1's.

After the run
-------------

The bench's scenario ``counter_clear_reset`` then also read ``ID``,
``LLR_DROPPED`` and a lane register while ``hresetn`` was asserted, and
checked ``hrdata`` 0 in every cycle (review row V3); with the check's
expected value set to 1 it failed 45 checks. Sign-off's function checks of
ECO 2 were run again on that patch, each with ``--only`` in a folder of its
own::

   PASS  bench        21 of 21 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  gatesim      24 of 24 items passed, 421 s
   PASS  mutants      2 of 2 items passed, 353 s

The layout checks were not run again, since no input of the layout
changed.
