Tenth sign-off run: SIGNOFF PASS
================================

What ran
--------

``make signoff KEEP_BUILD=1 THREADS=7 CPUS=0-6 SIGNOFF_FLAGS=--record`` ran
from a clean clone of commit ``055f4c0``, in 52 minutes, in a build folder
that held a copy of the ninth run's stages (commit ``ddb66f9``, same thread
count). Between the two commits the flow changed only ``flow/eco.tcl`` and
``flow/backend.mk`` (the ``KEEP_BUILD`` option), so make rebuilt the two
ECO rounds and every stage after them, then ran sign-off, the own checks,
their bad cases and the hand-off views. Synthesis through detailed routing
are the ninth run's, whose inputs ``055f4c0`` leaves unchanged. A
``make signoff`` of ``055f4c0`` from an empty build folder has not been
run.

The sources' dates in the clone were set to before the copied stages, and
``flow/eco.tcl`` and ``flow/backend.mk`` to after them, so that make judged
the stages as it would after the commit; the content-hashed stages
(synthesis to placement) reran nothing.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, placement, crossings, antenna, equiv,
         grid, parasitics, corners, electrical, slack, routing, bench,
         macros, power, clocks, constrained, exceptions, sdc, lvs, ir,
         coverage, rtl, gatesim, mutants, drc (1583 s), goals
   N/A   record       18 figures were written to runs/signoff.csv, not
         compared
   figures: bench_throughput_mbps=26.668 bench_cycles=9022
     synth_cells=60037 die_area_um2=3.5868e+06 cell_area_um2=1.1654e+06
     wire_length_um=4.0165e+06 power_mw=94.977 period_ns=7.5
     setup_slack_ns=0.11184 hold_slack_ns=0.002472 timed_endpoints=46679
   SIGNOFF PASS carabid_pcr: 28 passed; not applicable: lock, frozen,
     rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record, written by ``signoff run
--record``; a later run's record check compares with it. The lock item had
nothing to compare in the folder that this run used.

Own checks, bad cases and views
-------------------------------

.. code-block:: text

   check_clock_tree: clk_core    5172 sinks, insertion 2.369 ns, skew 0.429 ns
   check_clock_tree: lane_clk0..3 insertion 0.975 to 1.064 ns, skew 0.018 to 0.139 ns
   check_clock_tree: PASS at the slow corner
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread
     1.057 ns (FIFO 2 read pointer), worst delay 2.144 ns
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread
     0.405 ns, worst delay 0.849 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

The ECO
-------

The first round found the same routed slack as the ninth run's (-0.072 ns,
-0.157 ns in all), sized 3 cells, repaired hold, and gave five registers
whose clock slew was over 170 ps at the slow corner a buffer of their own,
among them ``u_fold_hist.u_fold_bank1.write_address[5]`` (172 ps at the
typical corner in the ninth run). The second round found setup met at the
slow corner (+0.112 ns), nothing near an electrical limit and no clock pin
over 170 ps, and routed nothing again.

Margins
-------

Hold passed by +0.002 ns (func and shift, fast corner) and the static IR
drop is 2.99% (35.8 mV at 95.0 mW) against 3%: both pass, with little to
spare.

=================================  ====================  ====================
Figure                             Ninth run             Tenth run
=================================  ====================  ====================
Verdict                            FAIL (clocks)         PASS
Checks passed                      27                    28
Func setup, slow                   +0.112 ns             +0.112 ns
Hold, both modes, fast             +0.009 ns             +0.002 ns
Clock pins over 150 ps (typical)   1                     0
clk_core skew, slow                0.429 ns              0.429 ns
Lane insertion, slow               0.975 to 1.049 ns     0.975 to 1.064 ns
Static IR drop                     2.99% at 94.9 mW      2.99% at 95.0 mW
=================================  ====================  ====================

Surviving mutants
-----------------

Sign-off's mutant check passed its bars (90% of all, 80% of control
mutants). These survived; none has a better test yet, which stays open:

.. code-block:: text

   survivor 15 (all): rtl/carabid_pcr.sv:190: u_ahb_slave.u_core_reset_sync.test_mode
     stuck at 0 in '!test_mode', in the logic of lane_rst_n_in
   survivor 16 (all): rtl/clock_mux.sv:10: u_clk_mux_core.test_clk stuck at 1 at
     pin A1 of u_clk_mux_lane0.u_cell
   survivor 21 (all): rtl/deskew.sv:121: bit 0 of a constant inverted in
     '$signed(20'(a - b)) < 0', in the logic of u_deskew1.before_after
   survivor 95 (control): rtl/elastic_fifo.sv:195: u_fifo0.u_read_alive_sync.stage2
     inverted as the condition of 'if (read_running) begin'
   survivor 101 (control): rtl/deskew.sv:121: bit 0 of a constant inverted in
     '$signed(20'(a - b)) < 0', in the logic of u_deskew2.before_safe_end
   survivor 103 (control): rtl/ahb_slave.sv:174: '!bus_write' stuck at 1 in
     'state == REQUEST && ack_sync && wait_count == 3'd5 && !bus_write'
   survivor 107 (control): rtl/ahb_slave.sv:165: '!ack_sync' stuck at 1 in
     'state == PENDING && !ack_sync'

What the descriptions show, without further analysis: 15 and 16 change
test-mode logic, which the bench does not drive (sign-off notes that no run
toggles ``test_clk``); 21 and 101 turn a compare with zero into a compare
with one, which differs only when the two times are equal; 95, 103 and 107
change the FIFO's reset handshake and the AHB bridge's state conditions.

Confirmation run
----------------

An eleventh run, ``make signoff THREADS=7 CPUS=0-6`` from a clean clone of
commit ``a92ef17`` (``055f4c0`` plus records and the record file) with an
empty build folder, was started and had not finished detailed routing when
the session ended, so it gave no verdict. ``scripts/same_layout.py`` found
its placement, scan and clock-tree databases (``4_place.odb``,
``4_scan.odb``, ``5_cts.odb``) the same as the ninth run's, which the tenth
run reused: same cells, places, orientations and connections. Its
synthesized netlist has the same cells but differs in the text of some
``assign`` aliases. Routing and everything after it were not compared.
