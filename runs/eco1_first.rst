ECO 1, first runs
=================

The ECO stage (``flow/eco1_patch.tcl``, ``flow/eco1_repair.tcl``) ran on the
seventeenth run's rebuild of release 1.3, with sign-off's parasitics of that
layout, in a build folder of its own (``make BUILD=build/eco1 THREADS=7
eco1-layout``). Three attempts were needed before its own sign-off read the
result.

Delay cells named by the tool
-----------------------------

The first attempt stopped after placement::

   Error: eco1_patch.tcl, 324 invalid command name "NULL"

``insert_buffer -buffer_name eco1_hold_0`` created ``eco1_hold_027772``:
the tool appends a number, so the script's lookup by the given name found
nothing. The script now takes each delay cell from the driver of the pin
that it delays.

A net and a cell of one name
----------------------------

The second attempt routed cleanly, and sign-off read it in about 14
minutes. Its netlist reader stopped on the patch's names, and with it every
check that reads the netlist::

   ERROR rtl          0 of 1 items passed, 20 s
           error run: yosys exited with 1: .../layout/final.v:232366: ERROR: Cannot add cell
           `\eco1_fold_clear' because a signal with the same name was already created ...
   FAIL  parasitics   0 of 3 items passed, 314 s
           fail slow_1p08V_125C: 22 of 70964 loaded nets have no or partial parasitics
           (unrouted or open?): eco1_tap_addr7, eco1_tap_addr5, eco1_tap_addr4, eco1_high_zero, ...

The script gave a decode gate and its output net one name, which the
database allows and a Verilog module does not. The 22 nets without
parasitics are the same names. Nets of the patch now end in ``_net``.
Placement, antenna, grid, macros, bench, coverage, electrical, slack,
corners, routing, the SDC checks, LVS and mutants passed in that run.

Filler cells
------------

The third attempt's sign-off run passed every item that it reached but
``frozen``::

   FAIL  frozen       6 of 7 items passed, 336 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

The configuration had excepted the filler cells, which the patch takes out
and which finishing places again around the new cells (404 removed, 346
added and 85 of one name changed in size, by the project's own comparison of
the two databases). Sign-off leaves filler cells out of its comparison, so
the exception matched nothing. It was removed; the configuration now lists
no exception. That run was stopped, and the record run that followed is
the eighteenth sign-off run.

The patch
---------

::

   eco1_patch: 6 hold delay cells
   eco1_patch: lane 0 counts in lane_late[48] to [63]
   eco1_patch: lane 1 counts in lane_late[32] to [47]
   eco1_patch: lane 2 counts in lane_late[16] to [31]
   eco1_patch: lane 3 counts in lane_late[0] to [15]
   eco1_patch: 179 cells added, 18 of them clear buffers
   eco1_patch: 350 nets to route
   [INFO GRT-0015] Inserted 13 diodes.
   eco1_patch: routed after 1 antenna rounds
   eco1_repair: 0 hold delay cells

Detailed routing of the 350 nets ended with 0 violations, and one antenna
round (13 diodes on 5 nets) with 0. The project's comparison of the start
and final databases found no start cell moved and 198 cells added besides
fill: 179 of the patch, 6 delay cells and 13 diodes.

Timing of ``clk_core`` on the ECO's own extraction after routing, against
sign-off's extraction of the start, in ns. ``test_clk`` hold moved alike,
and every other group kept its figures within 0.001 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup at the start
     - Setup after
     - Hold at the start
     - Hold after
   * - slow
     - +0.044
     - +0.044
     - +0.173
     - +0.214
   * - fast
     - +2.392
     - +2.393
     - +0.000
     - +0.031

Hold at the six delayed endpoints, the LLR RAMs' write data pins, on
sign-off's parasitics of each layout (``build/eco1/reports/eco1_hold_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Fast, at the start
     - Slow, after
     - Fast, after
   * - ``u_llr_ram0`` ``A_DIN[23]``
     - +0.0004
     - +0.4328
     - +0.1023
   * - ``u_llr_ram1`` ``A_DIN[23]``
     - +0.0017
     - +0.4322
     - +0.1024
   * - ``u_llr_ram0`` ``A_DIN[28]``
     - +0.0019
     - +0.4292
     - +0.1014
   * - ``u_llr_ram1`` ``A_DIN[28]``
     - +0.0032
     - +0.4411
     - +0.1055
   * - ``u_llr_ram0`` ``A_DIN[31]``
     - +0.0206
     - +0.5017
     - +0.1215
   * - ``u_llr_ram1`` ``A_DIN[31]``
     - +0.0219
     - +0.5081
     - +0.1238

Their setup slack at the start was +6.33 to +6.45 ns, so each took one
``sg13g2_dlygate4sd1_1``.
