Eighteenth sign-off run: ECO 1 and its record
=============================================

``signoff run signoff/carabid_pcr_eco1.toml --record -j 12`` ran on ECO 1's
layout, built by ``make BUILD=build/eco1 THREADS=7 eco1-layout`` at commit
``44074f7`` on the seventeenth run's release 1.3 layout and its sign-off
parasitics (``runs/eco1_first.rst`` gives the stage's own figures). It took
39 minutes, most of it DRC, and wrote the ECO configuration's record rows
in ``runs/signoff.csv`` (commit ``c134fec``). The released configuration's
rows were not touched. The goal on cells added was then 198; it is now the
185 that the run counted.

Result
------

::

   PASS  equiv        6 of 6 items passed, 159 s
   PASS  frozen       6 of 6 items passed, 314 s
   PASS  drc          3 of 3 items passed, 2227 s
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_removed = 0, with no bound
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 466, with no bound
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=60243 ... cell_area_um2=1.1733e+06 wire_length_um=4.0337e+06
            power_mw=94.87 period_ns=7.5 setup_slack_ns=0.043919 hold_slack_ns=0.030876 ...
   SIGNOFF PASS carabid_pcr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (lock, design, size, structure, placement,
bench, antenna, crossings, grid, macros, parasitics, electrical, corners,
slack, coverage, routing, exceptions, clocks, constrained, sdc, power,
gatesim, LVS, mutants, rtl, IR). The frozen items found 0 changes to ports,
pins, pin order, outline, clock tree and placement. Mutants caught 30 of 30
and 17 of 20 control, with the known survivors 101, 103 and 107; none of the
sampled mutants fell in the ECO's new lines of ``csr``. Coverage was 98.4%
of lines and 97.1% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (seventeenth run)
     - ECO 1
   * - Setup, slow
     - +0.0439 ns
     - +0.0439 ns
   * - Hold, worst (fast)
     - +0.0004 ns
     - +0.0309 ns
   * - Hold, func at slow
     - +0.0686 ns
     - +0.0686 ns
   * - Cell area
     - 1,171,397 um2
     - 1,173,305 um2
   * - Wire length
     - 4,011,030 um
     - 4,033,705 um
   * - Power, workload
     - 94.86 mW
     - 94.87 mW
   * - IR drop, ``VDD`` and ``VSS``
     - 0.146% and 0.130%
     - 0.146% and 0.130%

Own checks
----------

``make BUILD=build/eco1 eco1-checks`` and ``eco1-views`` ran on the same
database with this layout's sign-off parasitics::

   check_clock_tree: clk_core    5172 sinks, insertion 2.252 ns, skew 0.395 ns (early to late 0.575 ns)
   check_clock_tree: PASS at the slow corner
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread 0.964 ns ...
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread 0.369 ns ...
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: 663 spare cells in 51 clusters ...
   check_floorplan: PASS build/eco1/eco1_final.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/eco1/views
   views-cases: every check failed its bad input

The floorplan check first failed on this database, since it counted the
filler cells in the utilization (97.3%); it now leaves them out and only
reports a filled layout's figure (62.1%), as recorded in
``runs/eco1_first.rst`` and the check's commit. The hold report of the six
delayed endpoints is in that record.
