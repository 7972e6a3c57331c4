Twenty-seventh sign-off run: release 1.6's second layout, ECO rounds rerun
===========================================================================

The three ECO rounds and finishing ran again at commit ``4c49d2f`` from
the twenty-sixth run's routed database (``6_route``), with every round
opening the incremental routing before its first new cell. ``make signoff
KEEP_BUILD=1 THREADS=7 SIGNOFF_FLAGS=--record`` then ran from a clone of
that commit.

::

   round 1  before: clk_core +0.058 ns, tns -0.768 ns; 10 clock buffers beside registers, 353 nets routed again
   round 2  before: clk_core -0.724 ns, tns -2.111 ns; 55 nets routed again
   round 3  before: clk_core +0.052 ns, fast hold +0.004 ns, tns 0; 1 net given to repair_design, 6 nets routed again

Verdict
-------

::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 70807 loaded nets have no or partial parasitics (unrouted or open?): net22035
         (the same at typ_1p20V_25C and fast_1p32V_m40C)
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=drift,track_low_signal: fails from seed2: BENCH FAIL ... [open]
         fail final/test=drift,track_low_signal: fails from seed2: BENCH FAIL ... [open]
   PASS  mutants      2 of 2 items passed
         note: survivors 101 (deskew), 105 and 109 (AHB slave): the same lines and faults as the
         twenty-fourth run's 101, 104 and 108, the last two numbered one higher after the LLR buffer's change
   figures: synth_cells=61460 cell_area_um2=1.1818e+06 wire_length_um=4.0631e+06 power_mw=95.73
            setup_slack_ns=0.052496 hold_slack_ns=0.030348
   SIGNOFF FAIL carabid_pcr (not signed off): 27 passed; failed: parasitics; open: gatesim;
            not applicable: frozen, rebuilt, levels, faults, record

The clock buffers' nets are routed now: routing and lvs pass. Every other
check passed, DRC and IR among them. Sign-off took 36 minutes. The own
checks were not kept: the make process was stopped after the verdict, and
the next layout differs by one tie cell.

Cause
-----

``net22035`` is a shared tie net of LLR RAM 0: one ``sg13g2_tielo`` for
``B_DIN[24]``, ``B_BIST_DIN[24]``, ``B_BM[24]``, ``B_BIST_BM[24]`` and
``A_BIST_DIN[24]``. Its extracted network has no resistor from the node at
``B_DIN[24]`` to the rest: the router joined that pin to the net through
the shape of the next pin of the same net, which extraction does not
follow (LVS, which reads the shapes, passed). The last ECO round now gives
that pin a tie cell of its own (``flow/eco.tcl``, commit ``6a14ac9``), and
the twenty-eighth run's layout reruns that round from this layout's second
round.
