Twenty-fifth sign-off run: releases 1.3 to 1.5 from a clean checkout
=====================================================================

``make signoff THREADS=7 CPUS=8-14 ECO1_CPUS=8-14 SIGNOFF_FLAGS=--release``
ran from a fresh clone of commit ``58d7d93`` with an empty build folder,
pinned to 7 cores beside the layout runs of release 1.6. It rebuilt
release 1.3's layout from synthesis, signed it off, built ECO 1 on it and
ECO 2 on ECO 1, signed each off, and ran every own check and built the
views of all three. It took about 3 hours.

Verdicts
--------

::

   SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carabid_pcr_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS carabid_pcr_eco2: 31 passed; not applicable: rebuilt, levels, faults

Each passed ``record`` with 20 of 20 items, so the rebuilt figures lie
within the bars of the record in ``runs/signoff.csv`` at that commit.
``frozen`` passed 6 of 6 items for ECO 1 and 15 of 15 for ECO 2.

::

   release 1.3  synth_cells=60037 cell_area_um2=1.1714e+06 wire_length_um=4.011e+06  power_mw=94.858 setup_slack_ns=0.043917 hold_slack_ns=0.000355
   ECO 1        synth_cells=60243 cell_area_um2=1.1733e+06 wire_length_um=4.0337e+06 power_mw=94.87  setup_slack_ns=0.043919 hold_slack_ns=0.030876
   ECO 2        synth_cells=60236 cell_area_um2=1.1733e+06 wire_length_um=4.0344e+06 power_mw=94.871 setup_slack_ns=0.043919 hold_slack_ns=0.030876

Release 1.3's hold of +0.0004 ns is the LLR RAMs' write data pins, which
ECO 1 mends (``runs/eco1_first.rst``).

Own checks
----------

On each of the three final databases: the clock trees and the Gray buses
(12 of 12) at both corners, TopMetal2 (0 shapes), scan shift through 8
chains, the floorplan check, the chain description (8 chains traced from
``scan_in`` to ``scan_out``), every check's bad cases, the views check and
the views' bad inputs all passed. The Gray buses read at most 0.964 ns of
spread and 2.125 ns of delay at the slow corner, 0.369 ns and 0.845 ns at
the fast corner, on all three.
