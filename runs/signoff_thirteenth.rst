Thirteenth sign-off run: SIGNOFF PASS with the stronger bench
==============================================================

What ran
--------

``make signoff THREADS=7 CPUS=7-13`` ran from a fresh clone of commit
``a589329`` with an empty build folder, in about two hours, beside the
twelfth run on the other cores. Against the twelfth run's commit
``e2a06d0`` it changes no RTL, constraint or flow file. It adds to the bench
and to what sign-off reads of it:

- scenario ``window_end`` in the run ``+test=slip,slip_fast,window_end``:
  one lane held 600 slots behind, so that the closes wait, while the others
  send events at the last slot of a window and the first of the next;
- scenario ``test_mode`` in the run ``+test=resets,hreset_edge,test_mode``:
  the block on ``test_clk`` alone with ``scan_en`` at 0, register access,
  lane time loads, ``LANE_DRIFT`` and lane resets, with
  ``STATUS.lane_ready`` held while every ``lane_reset`` bit is set;
- ``test_clk`` in ``design.json`` with its period of 40 ns, since a run now
  toggles it;
- the specification's rule for ``lane_reset`` in test mode (the lane
  receivers are then reset by ``rst_n`` alone), which the RTL already
  followed and the document did not state.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, placement, antenna, equiv, grid,
         crossings, bench, parasitics, electrical, corners, slack, routing,
         macros, coverage, lvs, clocks, constrained, exceptions, sdc,
         power, rtl, gatesim, ir, mutants, drc (1768 s), goals
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_throughput_mbps=26.668 bench_cycles=9022
     synth_cells=60037 die_area_um2=3.5868e+06 cell_area_um2=1.1654e+06
     wire_length_um=4.0165e+06 power_mw=94.977 period_ns=7.5
     setup_slack_ns=0.11184 hold_slack_ns=0.002472 timed_endpoints=46679
   SIGNOFF PASS carabid_pcr: 29 passed; not applicable: lock, frozen,
     rebuilt, levels, faults

Gate-level simulation ran the two new scenarios on the synthesized and
final netlists with the others and passed. The own checks, their bad cases
and the hand-off views gave the same lines as in the twelfth run
(``check_clock_tree``, ``check_gray_buses`` at both corners,
``check_topmetal2``, ``scan_shift`` through 8 chains, ``check_floorplan``,
``chain_description``, ``views-check``, and every bad case failing its
check).

Mutants
-------

The draw is the twelfth run's. Four of its seven survivors are now caught:

========  =================================================  ================
Mutant    Change                                             Caught by
========  =================================================  ================
15        ``lane_reset`` no longer masked in test mode       ``test_mode``
16        lane 0's mux input ``test_clk`` stuck at 1         ``test_mode``
21        lane 1's window-end compare off by one             ``window_end``
95        FIFO 0's read side takes its alive bit inverted    ``test_mode``
========  =================================================  ================

Three survive, each with what was found when a test for it was sought:

- 101 changes ``before_safe_end`` in lane 2's deskew from ``< 0`` to
  ``< -1``. It only holds an event that lies exactly one unit before the
  bound, between a close and the loop's step, and then places it in the
  same window, slot and phase up to 8 cycles later. No count, fold bin or
  LLR word changes, and the specification does not fix that delay.
- 103 lets ``hrdata`` take the bridge's data after a write. Every read
  still returns the right word. The specification says nothing of
  ``hrdata`` outside a read's data phase, and AHB-Lite does not require it
  to hold, so no test was written for it.
- 107 lets the bridge load ``bus_wdata`` in its pending state also after
  the core's acknowledge has arrived, while the request is low. No effect
  at a port was found: the core copies the request fields only when it
  sees the request high.

=========================  =================  =================
Figure                     Twelfth run        Thirteenth run
=========================  =================  =================
Verdict                    PASS, 29 checks    PASS, 29 checks
Mutants caught, all        90%                100% (30 of 30)
Mutants caught, control    80%                85% (17 of 20)
Line coverage              97.7%              98.4%
Branch coverage            94.9%              96.7%
Func setup, slow           +0.112 ns          +0.112 ns
Hold, both modes, fast     +0.002 ns          +0.002 ns
Static IR drop             2.99%              2.99%
=========================  =================  =================

Not checked here: the bench with Verilator's random initial values
(``+verilator+rand+reset+2``), which sign-off does not use for the RTL
runs. With seed 3 every run stops at 4 ns on the assertion
``fold_read_ends_p`` in ``rtl/csr.sv``, before reset has acted: the
bench's ``rst_n`` may start at 0 without an edge, so the reset
synchronizers keep their random value until the first release. Seed 2
passes the same runs.
