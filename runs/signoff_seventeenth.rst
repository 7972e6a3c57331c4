Seventeenth sign-off run: release 1.3 rebuilt
=============================================

``make signoff THREADS=7 CPUS=0-6`` ran from a fresh clone of commit
``3da80fb``, whose flow, RTL, constraints and sign-off configuration are
release 1.3's (``08805c1``), into an empty build folder. It started at 15:38
and wrote the final GDS at 17:27; sign-off, the own checks and the views
were done at 18:25. Its purpose was to show that make rebuilds release 1.3's
layout, and to give ECO 1 its start: the final database and sign-off's
parasitics of it.

Result
------

::

   figures: ... synth_cells=60037 ... cell_area_um2=1.1714e+06 wire_length_um=4.011e+06
            power_mw=94.858 period_ns=7.5 setup_slack_ns=0.043917 hold_slack_ns=0.000355 ...
   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 0.964 ns (FIFO 2 read pointer), worst delay 2.125 ns (FIFO 1 write pointer), parasitics extracted
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.369 ns (FIFO 2 read pointer), worst delay 0.845 ns (FIFO 1 write pointer), parasitics extracted
   check_clock_tree: PASS at the slow corner
   check_clock_tree: PASS at the fast corner
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

The record item compared 20 of 20 figures with ``runs/signoff.csv`` and
passed. Setup (+0.0439 ns) and hold (+0.000355 ns) equal the fifteenth run's.

Same layout
-----------

The fifteenth and sixteenth runs' build folders were not kept, so their
databases could not be read again. ``scripts/same_layout.py`` gives these
digests for this run, for later runs to compare with:

.. list-table::
   :header-rows: 1

   * - Database
     - Instances
     - Routed nets
     - SHA-256
   * - ``6_route.odb``
     - 72,511
     - 70,765
     - ``92d9ad254729f1a1131dbdce61768d828cdad58c5a624d3806e598cab311cd40``
   * - ``6_final.odb``
     - 173,587
     - 70,779
     - ``0c76d412e8929a0b555129f24a8c725afd80f9a8a5ec64f9650bb08d88893df4``

The routed database's counts are those that the sixteenth run's record
gives for the fifteenth and sixteenth runs, and every figure that sign-off
compared with the fifteenth run's record is within its bar. The rebuild is
therefore taken as release 1.3's layout; a digest comparison with the
fifteenth run itself was not possible.
