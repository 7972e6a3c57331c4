Nineteenth sign-off run: release 1.4 under the release bars
===========================================================

``make signoff THREADS=7 CPUS=0-6 ECO1_CPUS=7-13 SIGNOFF_FLAGS=--release``
ran from a fresh clone of commit ``c134fec`` into an empty build folder. It
started at 19:23 and wrote release 1.3's final GDS at 21:31. Sign-off of
``carabid_pcr`` then ran, and ECO 1 started beside it once the released
layout was extracted (21:38), on cores 7 to 13.

Release 1.3's layout
--------------------

``scripts/same_layout.py`` found this run's ``6_route.odb`` and
``6_final.odb`` the same as the seventeenth run's::

   same_layout: .../run18_build/flow/6_route.odb: 72511 instances, 70765 routed nets, 92d9ad254729f1a1131dbdce61768d828cdad58c5a624d3806e598cab311cd40
   same_layout: .../run19_build/flow/6_route.odb: 72511 instances, 70765 routed nets, 92d9ad254729f1a1131dbdce61768d828cdad58c5a624d3806e598cab311cd40
   same_layout: SAME
   same_layout: .../run18_build/flow/6_final.odb: 173587 instances, 70779 routed nets, 0c76d412e8929a0b555129f24a8c725afd80f9a8a5ec64f9650bb08d88893df4
   same_layout: .../run19_build/flow/6_final.odb: 173587 instances, 70779 routed nets, 0c76d412e8929a0b555129f24a8c725afd80f9a8a5ec64f9650bb08d88893df4
   same_layout: SAME

So ``make`` rebuilds the same release 1.3 database from two clean checkouts,
one of ``3da80fb`` (release 1.3's flow) and one of ``c134fec``, whose flow
differs from it only in comments and in the ECO's own files.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1027 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.043917 hold_slack_ns=0.000355 ...
   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report gives ``release: true``. Every own check passed on the final
database, each bad case failed its check, and the views passed theirs::

   check_clock_tree: PASS at the slow corner
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 0.964 ns ...
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.369 ns ...
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   check_floorplan: PASS build/flow/4_place.odb
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

ECO 1
-----

``scripts/same_layout.py`` found the ECO's final database the same as the
eighteenth run's (173,727 instances, 70,964 routed nets,
``a705036baa2bf3d8ffea62dd2fba207f964a11b5b3ebbda6763150cbce965cd4``).
Its sign-off, under the release bars, compared the record that the
eighteenth run wrote::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 332 s
   PASS  drc          3 of 3 items passed, 992 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=60243 ... setup_slack_ns=0.043919 hold_slack_ns=0.030876 ...
   SIGNOFF PASS carabid_pcr_eco1: 31 passed; not applicable: rebuilt, levels, faults

The report gives ``release: true``. The frozen figures were 185 cells added
(goal at most 185), 0 moved, 0 removed, 0 resized and 466 nets rerouted.

The ECO's own checks and views then ran on its final database with its
sign-off parasitics, and the run ended at 22:30, 187 minutes after it
started, with no check failed::

   eco1_hold_report: u_llr_buffer.u_llr_ram0.u_macro/A_DIN[23]    0.0004    0.4328    0.1023
   eco1_hold_report: u_llr_buffer.u_llr_ram1.u_macro/A_DIN[31]    0.0219    0.5081    0.1238
   check_clock_tree: PASS at the slow corner
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 0.964 ns ...
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.369 ns ...
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/eco1/eco1_final.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/eco1/views
   views-cases: every check failed its bad input

The hold report (start, then slow and fast after the ECO, in ns) equals the
eighteenth run's for all six delayed endpoints. The ECO's views name their
origin in their first lines, for example::

   // Written by flow/finish.tcl as eco1_final.v, copied by flow/views.mk at commit c134fec (ECO carabid_pcr_eco1 on release 1.3, commit 08805c1)

Timing before and after the ECO, from sign-off's reports of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carabid_pcr``
     - ``carabid_pcr_eco1``
   * - Setup, worst (slow)
     - +0.0439 ns
     - +0.0439 ns
   * - Hold, worst (fast)
     - +0.0004 ns
     - +0.0309 ns
   * - Cells added, moved, removed, resized
     - n/a
     - 185, 0, 0, 0
   * - Nets rerouted
     - n/a
     - 466
