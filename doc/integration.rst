Carabid-PCR integration notes
=============================

Carabid-PCR is the photon-counting receiver of the modem chip, delivered as
one flat hard block, ``carabid_pcr``, on IHP SG13G2. It takes event words
from the four quadrants of the front-end macro on four forwarded lane
clocks, sends LLR words to the LDPC decoder, and is configured over
AHB-Lite. This page tells you how to place the block in the chip, feed it,
clock it, reset it, time its ports and test it. What the ports and
registers do is in the interface document, and how the block is built is in
the plan.

Release 1.6 is a new layout of the present RTL, whose ``ID`` reads
0x5043_5203. It keeps release 1.4's counter clear and release 1.5's
version field, and it repairs four faults that releases 1.3 to 1.5 have
(`Releases`_). Its outline, pins and supply straps are those of the
earlier releases, but every cell and wire is new, so a part needs every
mask. It is signed off (Open items, below). Where this page
gives a figure of release 1.3 to 1.5 (IR drop, clock trees, timing), it
names the run that made it; release 1.6's own figures are in the README and
the run records.

Outline and placement
---------------------

The block is an L, a rectangle of 2,396.16 by 1,496.88 um less a notch of
798.72 by 748.44 um at its northwest corner. Its area is 2,988,970 um2
within a bounding box of 3,586,764 um2. These are the frozen outline's
figures, which the floorplan derives and every run since the first full
sign-off run has kept. The notch is outside the block and is left for the
front-end macro, which abuts the notch's east and south faces. The corners,
as read from the layout, are in `Port positions`_.

The pins sit on four faces:

.. list-table::
   :header-rows: 1

   * - Face
     - Layer
     - Pins
   * - notch's east face
     - Metal3
     - ``lane_clk0``, ``lane_data0``, ``lane_clk1``, ``lane_data1`` (lane 0 to
       the north)
   * - notch's south face
     - Metal2
     - ``lane_clk2``, ``lane_data2``, ``lane_clk3``, ``lane_data3`` (lane 3 to
       the west)
   * - east edge
     - Metal3
     - ``llr_data``, ``llr_valid``, ``llr_last``, ``llr_ready``, between the
       two pairs of LLR RAMs
   * - south edge
     - Metal2
     - from west to east, the test and scan pins, ``rst_n``, ``clk_core`` and
       ``hclk``, then the AHB pins and ``irq``

Each lane's pins form one group with its clock pin in the middle, data bits
0 to 15 on one side and 16 to 31 on the other. Keep the wires from the front
end short and equal within a lane, because the lane budgets below count from
the block's pins. Every pin is a 0.30 um rectangle that reaches 1 um into
the block, and you connect to it from outside the outline. The position of
every pin is in `Port positions`_.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - Metal1
     - cells and the supply rails
   * - Metal2 to Metal5
     - signal routing, and the pins on Metal2 and Metal3
   * - Metal5
     - supply straps over the SRAMs
   * - TopMetal1
     - supply straps, which are the block's supply pins
   * - TopMetal2
     - none, as it belongs to the chip

Signals stay within Metal1 to Metal5, as the specification requires. The
fifteenth sign-off run measured no signal wire on Metal1, TopMetal1 or
TopMetal2.

Keep the chip's cells and its wires on Metal1 to TopMetal1 out of the L. You
can route over the block on TopMetal2. Between TopMetal2 lines of which one
is wider than 5 um and that run side by side for over 50 um, keep 5 um of
space (the kit's TM2.bR), in power straps too. The block sets no keep-out
outside its outline. Inside it, the core stands 20.16 um back from every
upright edge and 22.68 um from every level one, and that margin holds no
cells.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with no power switch. Its
supply pins are its upright TopMetal1 straps, 2.2 um wide. ``VDD`` and
``VSS`` alternate every 37.8 um, so each net repeats every 75.6 um. West of
the notch line the straps stop below the notch. The strap positions are in
`Port positions`_.

Feed the straps with the chip's TopMetal2 straps running east to west across
the block, ``VDD`` at y = 50 um + n x 100 um and ``VSS`` at y = 100 um +
n x 100 um in the block's coordinates, with a TopVia2 at every crossing with
a strap of the same net. The block's sign-off takes exactly these crossings
as the sources of its static IR drop analysis. ``make power-sources`` writes
them from the final layout as the ``[power]`` table that the block's
sign-off configuration holds. If your straps have another pitch, give it as
``FEED_PITCH_UM`` to ``make power-sources`` and run the IR drop check
again.

With that feed, the static drop inside the block is 1.75 mV (0.146%) on
``VDD`` and 1.55 mV (0.130%) on ``VSS`` at 94.9 mW, the power of the
testbench's sustained workload (fifteenth sign-off run), against the
specification's 3% per rail; the worst node of each net lies in lane 3's
cluster under the notch, near x 110 to 390 um, y 485 um. Release 1.2 dropped
35.8 mV (2.99%) on ``VDD`` because the rails along the SRAMs' edges had lost
their via stacks over the SRAMs' width; the plan's power grid section derives
the grid and gives the cause. Drops at the two levels add, so the chip's
grid from its bumps to the crossings must stay within what your total allows
less the block's part. The block is signed off against the specification's
3% per rail. If your budget leaves the block less, that limit must be
tightened to match; the block's own part leaves room for a limit of a few
tenths of a percent.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion, slow
     - Insertion, fast
     - Mean at the registers, slow
     - Mean at the registers, fast
   * - ``clk_core``
     - 133.33 MHz
     - 2.249 ns
     - 0.996 ns
     - 1.976 ns
     - 0.848 ns
   * - ``lane_clk0``
     - 133.33 MHz within 100 ppm
     - 1.037 ns
     - 0.440 ns
     - 0.975 ns
     - 0.407 ns
   * - ``lane_clk1``
     - 133.33 MHz within 100 ppm
     - 1.000 ns
     - 0.425 ns
     - 0.942 ns
     - 0.395 ns
   * - ``lane_clk2``
     - 133.33 MHz within 100 ppm
     - 1.036 ns
     - 0.442 ns
     - 0.969 ns
     - 0.407 ns
   * - ``lane_clk3``
     - 133.33 MHz within 100 ppm
     - 0.982 ns
     - 0.416 ns
     - 0.923 ns
     - 0.386 ns
   * - ``hclk``
     - 66.67 MHz
     - 0.794 ns
     - 0.325 ns
     - 0.746 ns
     - 0.305 ns
   * - ``test_clk``
     - 25 MHz, mode ``shift`` only
     - not measured
     - not measured
     - 1.970 ns
     - 0.836 ns

Insertion is the latest arrival of the rising edge at any register or SRAM
clock pin, from the project's clock tree check with the 5% derates. The mean
is sign-off's mean arrival, from which the port budgets count. All figures
are from the fifteenth sign-off run; the clock tree check times mode ``func``
only, so ``test_clk``'s insertion is not measured. The specification sets
2.7 ns for ``clk_core`` and 1.2 ns for the lane clocks at the slow corner,
which every clock meets.

The functional clocks are asynchronous to each other. Every crossing between
them is inside the block, through its own synchronizers, so the chip needs
no constraint between these clocks. Each clock root has a mux that selects
``test_clk`` in test mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Assertion and release
   * - ``rst_n``
     - none
     - 8 ``hclk`` cycles (120 ns)
     - asynchronous, both asserted and released at any time. It passes a
       reset synchronizer in each clock domain.
   * - ``hresetn``
     - ``hclk``
     - 2 ``hclk`` cycles (30 ns)
     - asserted at any time, released synchronously to ``hclk`` within the
       AHB input budget, at most 8.2 ns after the rising edge

``rst_n`` resets the whole block and ``hresetn`` the AHB slave alone. The
AHB-Lite protocol releases its bus reset synchronously to ``hclk``, so the
AHB flops take ``hresetn`` without a synchronizer. Its release is timed like
the other AHB inputs, and the first address phase may follow at the next
rising edge of ``hclk``. After ``hresetn`` or a lane reset ends, the first
access is served normally. ``rst_n`` reaches the AHB side through a two-flop
synchronizer, so after ``rst_n`` rises an address phase at the first or
second rising edge of ``hclk`` gets ERROR, one at the third gets ERROR or is
served, and from the fourth edge on accesses are served. No reset clears the SRAMs, so software must clear the
fold banks after power-up (``FOLD_CTRL.clear``). The interface document,
section Resets, gives what each reset clears.

Port timing in mode func
------------------------

The budgets below are those of the specification and of the functional
constraints. Times count from the rising edge of the port's clock as it
arrives at the block's registers (the mean in `Clocks`_), except the lane
budgets, which count from the lane clock at the block's pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``lane_dataN``
     - ``lane_clkN`` at the pin
     - data changes from 0.8 ns to 3.0 ns after the clock edge
   * - ``llr_ready``
     - ``clk_core``
     - input delay 0 to 3.75 ns
   * - ``llr_data``, ``llr_valid``, ``llr_last``
     - ``clk_core``
     - output delay 0 to 3.75 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - input delay 0 to 8.2 ns of the 15 ns period
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - output delay 0 to 8.2 ns
   * - ``scan_in``
     - ``clk_core``
     - held still, input delay 0 to 0.5 ns
   * - ``scan_out``
     - none
     - not read in this mode
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
   * - ``rst_n``
     - none
     - asynchronous
   * - ``test_clk``
     - none
     - not used in this mode

The block is timed with a ``sg13g2_buf_4`` driving every input and a 10 fF
load on every output. If your drivers are weaker or your loads larger, time
the block again with yours. The Liberty models leave the drivers out, so
your own take their place there.

Test mode
---------

In mode ``shift`` you hold ``test_mode`` and ``scan_en`` at 1. Every clock
root then takes ``test_clk`` at 25 MHz, the reset synchronizers pass
``rst_n`` straight through, and the clock gates are open. The tester drives
every input, both resets included, from 0 to 10 ns after the rising edge of
``test_clk``, and strobes every output 10 ns before the next rising edge
with 2 ns of hold. As in mode ``func``, these times count from the mean
arrival of ``test_clk`` at the registers. Both resets stay high while the
chains shift. They may be pulsed between shifts for a capture of the reset
state, under the same input timing.

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. A lockup latch
holds the last bit of a clock domain's segment where a chain enters
another domain. The chains of the fifteenth sign-off run, from the flow's scan
report:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domains from ``scan_in``
     - Lockup latches
   * - 0
     - 1,027
     - ``lane_clk0`` 745, ``lane_clk1`` 282
     - 1
   * - 1
     - 1,027
     - ``lane_clk1`` 463, ``lane_clk2`` 564
     - 1
   * - 2
     - 1,028
     - ``lane_clk2`` 181, ``lane_clk3`` 745, ``clk_core`` 102
     - 2
   * - 3 and 5
     - 1,027 each
     - ``clk_core``
     - none
   * - 4 and 6
     - 1,028 each
     - ``clk_core``
     - none
   * - 7
     - 1,027
     - ``clk_core`` 935, ``hclk`` 92
     - 1

That is 8,219 flops, so one load of the chains takes 1,028 ``test_clk``
cycles. The project's scan shift simulation passed through all eight chains
on that run's netlist.

The six SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``, two fold banks and four
LLR RAMs) write on port A and read on port B. Their wrapper ties the delay
pins ``A_DLY`` and ``B_DLY`` to 1, holds every BIST pin (``A_BIST_*`` and
``B_BIST_*``) at 0 so that the macros always use their functional ports,
and ties the unused read enable of port A, write enable and data of port B,
and the bit masks (all ones on port A, all zeros on port B). No BIST pin
reaches a block port. Scan reaches the registers around the SRAMs but not
their arrays, which can be reached only through the function, the fold
banks over AHB and the LLR RAMs through the LLR link.

Hand-off views
--------------

``make views`` builds the views of the final layout into ``views/`` in the
build folder and then checks them. ``make signoff`` runs it after sign-off,
so the parasitics and timing models are sign-off's. Each text view names in
its first lines the script that wrote it and the commit, with ``-dirty`` for
a tree with uncommitted changes. ``manifest.txt`` lists every view with its
size and SHA-256, the GDS included.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``views/``
     - Notes
   * - GDS
     - ``carabid_pcr.gds``
     - the final layout
   * - LEF abstract
     - ``carabid_pcr.lef``
     - SIZE is the bounding box and the L is drawn on the OVERLAP layer.
       Obstructions cover the L on Metal1 to TopMetal1, one spacing clear of
       each pin, and nothing in the notch or on TopMetal2.
   * - Netlist with scan
     - ``carabid_pcr.v``
     - the final netlist, 8 chains stitched
   * - Scan chains
     - ``carabid_pcr_scan_chains.txt``
     - each chain's ports, length, clock domains and lockup latches, then
       every flop in shift order, traced in the netlist
   * - SPEF
     - ``carabid_pcr_slow.spef``, ``carabid_pcr_fast.spef``
     - sign-off's extraction when sign-off judged this database, else the
       flow's nominal extraction; the first lines say which
   * - SDC
     - ``carabid_pcr_func.sdc``, ``carabid_pcr_shift.sdc``
     - the committed constraints of each mode
   * - Liberty timing models
     - ``carabid_pcr_func_slow.lib``, ``carabid_pcr_func_fast.lib``,
       ``carabid_pcr_shift_slow.lib``, ``carabid_pcr_shift_fast.lib``
     - one for each mode and corner

Each model is written in an OpenROAD session with only its own corner's
libraries loaded, because with both loaded the fast model takes the slow
clock-to-output delays and hides hold at the chip. The models are written
from the mode's SDC without its ``set_driving_cell`` lines, so that no arc
includes a board driver. Time the chip's scan paths with the shift models,
in which ``test_clk`` is the only clock, and use the functional models in
every other mode. Crossings inside the block do not show in a model.

Both SDC files source the sign-off tool's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which counts the port budgets from the mean clock
arrival at the block's registers. To read them elsewhere you need that file.
Note that OpenSTA's ``report_lib_cell`` stops with a segmentation fault on
these models, at the insertion-delay arcs that have no related pin. Reading
the models and timing with them work.

``make views`` ends with ``make views-check``, which reads the abstract back
and compares it with the database, traces the chains from each
``scan_out[i]`` back to ``scan_in[i]``, and reads and times each model in a
top with one block. ``make views-cases`` shows each check failing on a bad
input.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Layout
     - Counters cleared by a write
     - Faults 1 to 4 below
   * - 1.3
     - 0x5043_5201
     - first layout with spare cells
     - no
     - present
   * - 1.4
     - 0x5043_5201
     - 1.3 with ECO 1 (198 cells in free sites)
     - yes
     - present
   * - 1.5
     - 0x5043_5202
     - 1.4's base layers with ECO 2's metal
     - yes
     - present
   * - 1.6
     - 0x5043_5203
     - new layout of the present RTL
     - yes
     - repaired

Parts of releases 1.3 to 1.5 have these faults, and software that drives
them avoids them as given:

#. A write that ``hresetn`` cuts short can be executed at the address and
   direction of an address phase driven during the reset, so a register that
   software never addressed is written. Keep the bus IDLE while ``hresetn``
   is asserted.
#. A step of ``LANE_OFFSET`` (or of the trim) while an event waits at that
   lane's FIFO head can stop every close for good, with no lane marked
   stopped. Clear the lane's ``lane_enable`` bit before its offset is
   stepped and set it again after. Clearing and setting the bit also starts
   the closes again once they have stopped.
#. A ``SNAPSHOT`` or ``LANE_LOAD`` that skips a lane without a clock stays
   pending in that lane: the next request ends at once, and the lane takes
   the skipped request when its clock returns. Reset the lane
   (``RX_CTRL.lane_reset``) after its clock returns, as the documented
   restart does.
#. A close decided in the cycle in which ``RX_CTRL.enable`` falls writes its
   word from the open window's half. Clear the ``lane_enable`` bits in one
   write and ``enable`` in the next, since no window closes without a
   running lane.

Release 1.6 is commit ``3f72b6a``. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of that commit builds its layout, signs it off
against its record, runs every own check and builds its views into
``build/flow/views/`` (`Hand-off views`_).

Releases 1.4 and 1.5 were built as ECOs on release 1.3's layout, and
their scripts, patches and configurations are kept in ``flow/``, ``eco/``
and ``signoff/``, outside the build and CI. They rebuild at commit ``58d7d93``,
whose ``make signoff`` builds release 1.3, ECO 1 and ECO 2 and their views
in ``build/flow/views/``, ``build/eco1/views/`` and ``build/eco2/views/``.
From a clean checkout at that commit it rebuilt all three and gave
SIGNOFF PASS under the release bars for each, with every own check and
view (twenty-fifth sign-off run).

Spare cells
-----------

The block carries 663 spare cells in 51 clusters of 13, placed after global
placement on a grid of tiles about 235 by 242 um over the rows, so that a
fix after tape-out can be made in the metal layers alone. Each cluster
holds two ``sg13g2_inv_2``, one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``,
two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_a21o_1``, one
``sg13g2_mux2_1``, two ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The gates'
inputs are tied to the cluster's tie cells, at most eight to a tie cell,
and their outputs are free; a fix cuts a tie connection and routes the new
one. Every cell of the block has a cluster within 237 um (Manhattan
distance), the lane clusters, the histogram and fold banks, the LLR unit and
buffer, the CSR and the AHB slave among them. The cells are fixed and
``dont_touch``; they are in the final netlist and the GDS, but not in the
synthesized netlist. There is no spare flop. In release 1.6 every spare
gate is free. The table below is generated by ``make spare-table`` from
release 1.6's final layout.

.. include:: spare_cells.rst

Open items
----------

Release 1.6 is signed off: the thirty-second sign-off run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of ``1f33135``, gave
SIGNOFF PASS under the release bars, with every own check and view. What
stays open is the following.

The sync loop misses the requirements' bound of 8 core cycles from a
symbol's last slot to its correction: the correction reaches the deskew
stages 30 to 34 cycles after the slot ends and first moves symbol ``m+3``
(the plan, Close spacing and unit budgets).

At the fast corner the SRAMs are timed with the kit's view at 1.32 V and
-55 C, beside cells at -40 C, because the kit has no SRAM view at -40 C. No
figure on this page rests on a typical-only model.

Port positions
--------------

The table below is generated by ``make port-table`` from the final layout
of the sixth full sign-off run (commit ``7a0182a``), whose floorplan and
pins the later commits keep. Release 1.6's layout gives the same table.

.. include:: port_positions.rst
