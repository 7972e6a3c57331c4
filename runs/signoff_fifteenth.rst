Fifteenth sign-off run: the grid beside the SRAMs, spare cells, and the record
==============================================================================

What ran
--------

``make signoff THREADS=7 CPUS=0-6 SIGNOFF_FLAGS=--record`` ran from a fresh
clone of commit ``d74894d`` with an empty build folder, in 130 minutes. It
wrote the record ``runs/signoff.csv`` (commit ``08805c1``), which the release
run compares with. Against the fourteenth run's commit ``a9e7054`` it
changes:

- the power grid: the SRAM grid's halo is 8 um (``sram_grid_halo``), two
  less than the rows' cut, so that the rail along each SRAM's edge keeps its
  via stacks (``flow/pdn.tcl``, ``flow/settings.tcl``);
- spare cells after global placement (``flow/spare_cells.tcl``): 663 cells
  in 51 clusters of 13, fixed and ``dont_touch``;
- the floorplan check measures every rail's feeds and counts and checks the
  spare cells, each with a bad case (``tests/cases/floorplan_rail_unfed.py``,
  ``tests/cases/floorplan_spare_untied.py``);
- the bench starts ``rst_n`` and ``hresetn`` at 1, so that reset falls at
  time 0, and five RTL assertions wait for their reset (``disable iff``);
  no logic changed;
- the setup floor before detailed routing is a setting, -1.5 ns
  (``global_route_setup_floor``).

A first attempt of the same flow on commit ``5a8733d`` stopped before
detailed routing: after the global-route repair its worst setup slack read
-1.009 ns against the fixed floor of -1.0 ns. The fourteenth run had read
-0.974 ns there on the same path (``u_llr_buffer.output_count[0]`` to
``u_llr_buffer.held[10]``) and -0.072 ns once routed and extracted; the
floor was set from that pair. In this run the path read -1.009 ns at global
route and +0.044 ns once routed and extracted, so the estimate there is
about 1 ns pessimistic on it.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, placement, antenna, crossings, equiv,
         bench, parasitics, electrical, slack, corners, grid, routing, lvs,
         coverage, constrained, clocks, exceptions, sdc, macros, power, rtl,
         gatesim, ir, mutants, drc, goals
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS carabid_pcr: 28 passed; not applicable: lock, frozen,
     rebuilt, levels, faults, record

The clone stood where no locked limits lie beside it, so sign-off did not
compare the limits file (``signoff lock`` in the working checkout printed
LOCK PASS). Mutants 100% and 85% (the same survivors 101, 103 and 107),
coverage 98.4% lines and 96.7% branches, bench figures unchanged
(``bench_cycles`` 9022, 26.668 Mb/s).

Own checks, bad cases and views
-------------------------------

.. code-block:: text

   check_clock_tree: PASS at the slow corner (clk_core insertion 2.249 ns,
     skew 0.392 ns; lanes 0.982 to 1.037 ns, skew 0.020 to 0.156 ns)
   check_gray_buses: PASS at the slow corner: 12 of 12 buses, worst spread
     0.964 ns (FIFO 2 read pointer), worst delay 2.125 ns
   check_clock_tree: PASS at the fast corner
   check_gray_buses: PASS at the fast corner: 12 of 12 buses, worst spread
     0.369 ns, worst delay 0.845 ns
   check_topmetal2: PASS
   scan_shift: PASS 8 chains
   backend-cases: every check failed its bad case
   check_floorplan: PASS build/flow/4_place.odb
   chain_description: PASS 8 chains traced from scan_in to scan_out
   views-check: PASS every view in build/flow/views
   views-cases: every check failed its bad input

Static IR drop, before and after
--------------------------------

``scripts/ir_report.py`` on sign-off's IR output (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv``), with the feed of the integration notes:

.. code-block:: text

   fourteenth run (a9e7054, halo 10 um):
   VDD worst 35.84 mV (2.987%) at x 2375.0 y 1130.2 um on Metal1
     (FILLER_292_4904); 254 of 173410 nodes over half of it, x 22 to 2375,
     y 367 to 1130 um
   VSS worst 1.55 mV (0.130%) at x 375.3 y 484.1 um on Metal1 (_075293_)

   fifteenth run (d74894d, halo 8 um):
   VDD worst 1.75 mV (0.146%) at x 109.2 y 487.6 um on Metal1
     (FILLER_123_185); 7731 of 173593 nodes over half of it, x 21 to 2307,
     y 238 to 1403 um
   VSS worst 1.55 mV (0.130%) at x 388.1 y 483.4 um on Metal1
     (clkbuf_leaf_83_lane_clk[3])

The fourteenth run's worst ``VDD`` nodes lay on the rail along the lower
edge of ``u_llr_ram2`` (y 1130.22 um), whose via stacks stopped at
x 1588.86 um, so that 787 um of it were fed from the west end alone; the
next were on the rail along the upper edge of ``u_fold_bank1`` (y 366.66
um, fed from x 757 um eastward only). Both rails now have a stack at every
strap. The worst node of each net now lies in lane 3's cluster under the
notch, where the clock tree and capture flops draw the most current, and
the two nets drop about the same. The floorplan check reads, for the
placed database:

.. code-block:: text

   VDD: 192 rail pieces, 3831 feeds; widest gap 75.6 um, longest end 73.9 um
   VSS: 193 rail pieces, 3746 feeds; widest gap 75.6 um, longest end 68.9 um

The same check on the fourteenth run's ``4_place.odb`` fails on four
``VDD`` rails, each beside an SRAM, and on the missing spare cells:

.. code-block:: text

   FAIL VDD rail at y 1326.78 from x 818.88 to 2376.00: 378.0 um between two feeds
   FAIL VDD rail at y 1130.22 from x 818.88 to 2376.00: 787.1 um beyond its last feed
   FAIL VDD rail at y 366.66 from x 20.16 to 2376.00: 787.1 um beyond its last feed
   FAIL VDD rail at y 170.10 from x 20.16 to 2376.00: 529.2 um between two feeds
   VDD: 192 rail pieces, 3781 feeds; widest gap 529.2 um, longest end 787.1 um
   VSS: 193 rail pieces, 3746 feeds; widest gap 75.6 um, longest end 68.9 um

Power 94.86 mW (94.98 mW before).

Spare cells
-----------

.. code-block:: text

   spare_cells: 663 spare cells in 51 clusters of 13, 9 grid points left out
   check_floorplan: 663 spare cells in 51 clusters: 51 sg13g2_a21o_1,
     51 sg13g2_a21oi_1, 51 sg13g2_buf_2, 102 sg13g2_inv_2, 51 sg13g2_mux2_1,
     102 sg13g2_nand2_1, 102 sg13g2_nor2_1, 51 sg13g2_tiehi, 102 sg13g2_tielo
   check_floorplan: spare cells are 1.06% of the 62514 other cells
   check_floorplan: nearest spare cluster within 237 um of every cell
     (farthest: _059223_), bound 250 um; 32 units

The nine grid points left out lie in the notch. The synthesized cell count
is unchanged (60,037); cell area rose from 1,165,369 to 1,171,397 um2.

Timing before and after
-----------------------

=====================================  ==========================  ==========================
Item                                   Fourteenth run              Fifteenth run
=====================================  ==========================  ==========================
Setup, func, slow                      +0.112 ns, FIFO 2 pointer   +0.044 ns, LLR buffer count
                                       to read entry               to held register
Hold, func and shift, fast             +0.0025 ns, LLR word to     +0.0004 ns, LLR word to
                                       LLR RAM 0 write data        LLR RAM 0 write data
Hold, func, slow                       +0.056 ns                   +0.069 ns
``clk_core`` insertion and skew, slow  2.369 ns, 0.429 ns          2.249 ns, 0.392 ns
Lane insertion, slow                   0.975 to 1.064 ns           0.982 to 1.037 ns
Gray bus spread and delay, slow        1.057 ns, 2.144 ns          0.964 ns, 2.125 ns
Wire length                            4,016,452 um                4,011,027 um
=====================================  ==========================  ==========================

Both hold figures are the same class: the write data of the LLR RAMs at the
fast corner, where the macro's hold time is 0.353 ns. Timed with the
ECO's second-round extraction (``6_eco1.odb`` with ``6_eco_fast.spef``, the
SDC's derates) the path ``u_llr_unit.word[23]`` to ``u_llr_ram0``'s
``A_DIN[23]`` reads +0.0007 ns, and with sign-off's extraction of the final
layout +0.0004 ns, in a session of its own for each. The round's
``repair_timing -hold -hold_margin 0.03`` found 8 endpoints under its
margin, inserted one buffer (on ``u_fold_bank0``'s ``A_DIN[8]``), and then
reported its worst endpoint at +0.030 ns, so it left this path. Loading
both corners as the ECO does gives +0.0007 ns as well, so the corners do not
explain it; the round's incremental global routing warned on this group of
nets (GRT-0304 on ``u_llr_buffer.word[28]``), so the repair probably timed
them on global-route estimates after its own change (not confirmed). The
slack stayed positive but is thinner than before, and is listed as open.
