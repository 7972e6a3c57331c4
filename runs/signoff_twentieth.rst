Twentieth sign-off run: ECO 2's record
======================================

``signoff run signoff/carabid_pcr_eco2.toml -j 14 --record`` ran at commit
``096fdd9`` with the routing fix of ``runs/eco2_first.rst``, on ECO 2's
final database in the working build (``make BUILD=build/eco2 eco2-layout``).
Its start, ECO 1's final database, is the nineteenth run's by
``scripts/same_layout.py`` (``a705036b...``), and ECO 2's final database
was built twice, at ``THREADS=4`` and ``THREADS=7``, with one digest::

   same_layout: build/eco2/eco2_final.odb: 173727 instances, 70968 routed nets, 190d7e9825679f0eb0beebc1e3430d39963bd3ea22cf36c09a2c1bf89e8f1d58

It took 44 minutes, 45 of them in ``drc``, which shared the cores with
nothing else at the end::

   PASS  bench        21 of 21 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  frozen       15 of 15 items passed, 424 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  lvs          10 of 10 items passed, 964 s
   PASS  drc          3 of 3 items passed, 2725 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 12, with no bound
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carabid_pcr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures
------------------

``frozen`` compared the final database with ECO 1's and found no change in
any item that the configuration keeps:

============  =======  ==================================================
Item          Changes  What it covers
============  =======  ==================================================
ports         0        port names and directions
pins          0        pin shapes
pin_order     0        edge and order of the pins
outline       0        die and core
clock_tree    0        the trees' cells, places and sinks
placement     0        every start cell's place
base_layers   0        the same cells in the same places, fill included
Via3 to       0 each   wires, vias and fill on Via3, Metal4, Via4, Metal5,
TopMetal2              TopVia1, TopMetal1, TopVia2 and TopMetal2
============  =======  ==================================================

Its figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 (each bounded at 0 by the goals) and ``nets_rerouted``
12. The antenna check found 0 nets over a rule, with no diode added.

Layers changed
--------------

``flow/eco2_splice.py`` lists the layers of each changed net's old and new
wires; all 12 nets lie on Metal2 and Metal3 with Via1 and Via2, before and
after::

   Metal2      12 nets  _002020_ _003095_ _003135_ eco2_id_bit0 eco2_id_bit0_n eco2_id_bit1 eco2_id_word net17857 net18399 spare_14_tie2 spare_4_tie0 spare_4_tie2
   Metal3      12 nets  (the same)
   Via1_XY     10 nets  _002020_ _003095_ _003135_ eco2_id_bit1 eco2_id_word net17857 net18399 spare_14_tie2 spare_4_tie0 spare_4_tie2
   Via1_YY     11 nets  _002020_ _003095_ eco2_id_bit0 eco2_id_bit0_n eco2_id_bit1 eco2_id_word net17857 net18399 spare_14_tie2 spare_4_tie0 spare_4_tie2
   Via2_YX     12 nets  (the same as Metal2)

Via1's Metal1 enclosure also changes Metal1, so the masks that a re-spin
needs are Metal1, Via1, Metal2, Via2 and Metal3.

Function and test
-----------------

``equiv`` proved the final netlist equal to ECO 2's synthesized RTL: 69 of
69 outputs, 8,223 of 8,223 registers' next states, every clock, reset and
macro input. The bench passed its 12 runs, among them
``resets,hreset_edge,test_mode,counter_clear_reset``. Mutants caught 30 of 30
and 17 of 20 control mutants (survivors 101, 103 and 107, as before), and
coverage reached 98.4% of lines and 97.1% of branches. Setup (+0.0439 ns)
and hold (+0.0309 ns) are ECO 1's, since the changed paths are not the
worst; the paths that the patch changed are timed in the own checks of the
twenty-first run.

Not checked in this run
-----------------------

The project's own checks and views on ECO 2's database did not run here;
they run in ``make signoff`` (twenty-first run).
