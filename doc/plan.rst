Carabid-PCR plan
================

Carabid-PCR is the photon-counting receiver of a short-range optical modem on
IHP SG13G2. It is one flat block, ``carabid_pcr``, of about 31,000 cells and
six two-port 256x32 SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``). This page is
the specification of how it is built: units, sizes and margins, clocks,
modes, the floorplan and the power grid. What is seen at the ports and
registers is in the interface document, which this page does not repeat.

Data flow
---------

Photon events enter on four lanes, one per TDC quadrant, each with its own
forwarded clock. Each lane's receiver (``lane_rx``) samples the event word at
the pin, drops what the interface document says it drops, stamps the event in
its own lane time and writes it into an elastic FIFO (``elastic_fifo``). The
FIFO's read side is in ``clk_core``. There each lane's deskew stage
(``deskew``) adds the lane's offset and trim, finds the event's symbol window,
slot and quarter, and sends it, registered and one-hot, to the symbol
histogram (``symbol_hist``) and the folded histogram (``fold_hist``).

The symbol timer (``symbol_timer``) keeps the time base and the two open
windows, and closes a window when every running lane has passed it. At the
close the histogram half is copied to a snapshot, from which the LLR unit
(``llr_unit``) forms four LLRs and the loop (``sync_loop``) its next step.
LLR words go through the LLR buffer (``llr_buffer``) to the decoder. The
AHB-Lite slave (``ahb_slave``) reaches the registers (``csr``) and the fold
banks over a four-phase bridge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``lane_rx``
     - 4
     - ``lane_clkN``
     - pin register, drops, stamps, markers, lane counters
   * - ``elastic_fifo``
     - 4
     - ``lane_clkN``, ``clk_core``
     - flop FIFO with Gray pointers
   * - ``deskew``
     - 4
     - ``clk_core``
     - raw time, window, slot and quarter, late and held events, progress
   * - ``symbol_timer``
     - 1
     - ``clk_core``
     - time base, window starts, closes
   * - ``symbol_hist``
     - 1
     - ``clk_core``
     - 2 x 80 saturating bins, snapshot at the close
   * - ``fold_hist``
     - 1
     - ``clk_core``
     - two SRAM banks of 256 x 32-bit bins, read-modify-write
   * - ``llr_unit``
     - 1
     - ``clk_core``
     - dead-time compensation and max-log LLRs
   * - ``sync_loop``
     - 1
     - ``clk_core``
     - early-late detector, PI filter, lane tracking
   * - ``llr_buffer``
     - 1
     - ``clk_core``
     - 1,024-word circular buffer in four SRAMs, valid/ready output
   * - ``ahb_slave``
     - 1
     - ``hclk``
     - AHB-Lite slave, bridge master
   * - ``csr``
     - 1
     - ``clk_core``
     - registers, counters, interrupt, bridge slave

Kit cells appear only in wrappers: ``sram_2p_256x32``, ``clock_gate``
(``sg13g2_slgcp_1``), ``clock_mux`` (``sg13g2_mux2_2`` at each clock root),
``sync_2ff`` and ``reset_sync``.

Sizes and margins
-----------------

Maximum event age
~~~~~~~~~~~~~~~~~

``MAX_AGE`` is 16 lane cycles (120 ns of front-end readout delay), a
parameter checked at elaboration to be at most 17. The bound comes from an
event held at a FIFO head. Such an event belongs to window ``m+2`` or later,
so its raw time is at least ``R[m+2]``, and ``R[m+2]`` is at least ``R[m+1]``
plus 19.5 slots, because the loop's step is at most half a slot. The entry's
lane time lies above its stamp, so the held entry shows a progress of more
than ``R[m+1]`` plus 19.5 slots. Window ``m`` closes when the progress passes
``R[m+1]`` by ``MAX_AGE + 1`` slots, which the held entry then shows for any
``MAX_AGE`` up to 18. The limit of 17 keeps a slot of margin. A larger age
would let a held event block the close that it waits for, and no window
would close again.

Marker interval and stop detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane writes a marker after three idle lane cycles, so an entry enters its
FIFO at least every 4 lane cycles. The read side sees a new write pointer at
most one ``clk_core`` cycle later than the lane wrote it, apart from the
synchronizer's fixed delay, so a running lane's FIFO is never empty for more
than 5 cycles at 100 ppm. A lane is marked stopped after 8 empty cycles,
which is 64 ns: long enough to rule out a running lane, and short enough that
the other lanes' FIFOs do not fill while they wait for it (they hold at most
8 cycles of events beyond the normal close).

Correction boundary
~~~~~~~~~~~~~~~~~~~

The step from symbol ``m`` moves the start of symbol ``m+3``. When ``m``
closes, window ``m+2`` takes ``m``'s half. Its end, ``R[m+3]``, is known at
most 8 cycles later, when the loop finishes. Until then only events before
``R[m+2] + 4992`` are placed in it, because the step is at least minus half a
slot and ``R[m+3]`` cannot lie earlier. No event at or past ``R[m+3]`` can
therefore have been placed before the step arrives. The partial opening
matters under full traffic: a lane that sends an event every cycle reaches
window ``m+2`` about 4 cycles after the close, and if it waited there for
the loop, its FIFO would grow by a few entries every symbol. Symbol ``m+2`` cannot carry the
step because window ``m+1``, which ends at ``R[m+2]``, is already open when
``m`` closes. Every lane compares with the same ``R[m+3]``, so all four switch
at the same photon time.

Close spacing and unit budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closes are at least 16 cycles apart. The shortest window is 19.5 slots, so the
spacing never limits normal traffic. After a stall (a stopped lane, or a burst
that holds events), closes come every 16 cycles and the backlog shrinks by 4
cycles a symbol. The snapshot is stable for 15 cycles after it is taken, and
``llr_unit`` must write its word within 14 cycles of the snapshot. It does so
at the 14th, after eight beats through its six stages, of which the scaled
count takes two cycles. ``sync_loop`` delivers its step to all four deskew
stages 6 cycles after the close, within the 8 that the window schedule
allows.

The requirements bound the loop at 8 core cycles from a symbol's last slot
closing to its correction at all four deskew stages. The block misses that
bound. The window cannot close before every running lane's entries from past
its last slot, ``MAX_AGE + 1`` slots of lane time, have crossed into
``clk_core``, which takes 24 to 28 cycles (next section). The correction
therefore reaches the deskew stages 30 to 34 cycles after the last slot ends,
and it first moves symbol ``m+3`` (`Correction boundary`_). Over 396 windows
of the bench run ``workload`` with the RTL-only loop probe
(``tb/run_bench.py --define LOOP_PROBE workload``), the close came 25 to 28
cycles after the last slot ended, the correction 31 to 34 and the LLR word
44 to 48, and every step 6 cycles after its close. Meeting the bound
would need the loop to act on a symbol before its events are all known.

Latency from a slot's end to its close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With aligned offsets, a symbol's last slot ends at ``R[m+1]``. The close
needs every running lane's head entry to carry a lane time of at least
``R[m+1]/256 + MAX_AGE + 1``, which is 17 slots after the end. The entry for
an edge is written 2 lane cycles after it, and the entry that first carries
that lane time comes 0 to 3 lane cycles after that edge (at once under
traffic, by a marker when idle). It reaches the read side after the
pointer's synchronizer (2 to 3 cycles), and the close is decided in the
cycles that follow (the deskew and timer pipeline). Measured from the edge
at which the slowest running lane's time reaches the window's end, the close
comes 24 to 28 cycles later, with most of it set by ``MAX_AGE``. The LLR word
is written at most 16 cycles after the close, and on an idle link it
appears 20 cycles after the close, 44 to 48 cycles after the last slot
ends.

FIFO depth
~~~~~~~~~~

A lane's FIFO fills only while an event waits at its head for its window,
which happens when the lane runs ahead of the slowest running lane in raw
time. Everything that the lane writes then queues behind that event, its
markers included. With one entry a cycle and a lead of ``S`` slots, the
write side sees ``S + 6`` entries: one for each slot of lead, about 4 in the
write pointer's synchronizer, the head register and the slowest lane's
marker interval, and 2 that the read side has freed but the write side sees
only through the read pointer's synchronizer. Because window ``m+2`` opens
partially at the close, no event waits for the loop's step. A depth ``D``
therefore loses no event at full rate while the lead stays within ``D - 7``
slots while the slowest running lane has traffic (1 at depth 8, 9 at 16 and
17 at 24), and within ``D - 8`` slots while it is idle (0, 8 and 16),
because an idle lane's time arrives only with its markers; lower rates allow
proportionally longer leads. The lead includes what the lanes' offsets leave
after alignment, a lane whose offset is stepped back, and a lane that holds
the closes until it is marked stopped.

Every even depth from 8 to 24 gives the same throughput, because windows
close on the lanes' progress and not on a fixed delay. Only from 16 on does
the block keep every event of a saturated lane 8 slots ahead, which the
testbench applies, so the default is 16. The bench at depths 8 to 14 and the
cell counts at each depth tried are in the run records.

Counter widths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - histogram bin
     - 0 to 31, saturating
     - 5
   * - slot sum ``n``
     - 0 to 124
     - 7
   * - dead count over 7 slots
     - 0 to 868
     - 10
   * - compensated count ``c``
     - 0 to 31,744
     - 15
   * - weighted difference
     - plus or minus 8.1 million
     - 24, signed
   * - fold bin
     - up to 2\ :sup:`32` - 1, saturating (16 s at full rate)
     - 32
   * - lane time, time base
     - modulo 4,096 slots
     - 12
   * - stamp and raw time
     - modulo 4,096 slots in 1/256 slot
     - 20

Every comparison of times takes a signed difference, which holds while the
times compared lie within 2,048 slots of each other. The windows and the
lanes' heads never lie further apart than the FIFO depth plus two windows.

AHB wait bounds
~~~~~~~~~~~~~~~

A register access raises the bridge request in the cycle after its address
phase. The request takes 2 to 3 ``clk_core`` cycles through its synchronizer,
the register is read or written in the next, and the acknowledge takes 2 to 3
``hclk`` cycles back. With one cycle to return the data, a register access
has 6 to 8 ``hclk`` wait cycles. A fold bin read adds the bank's slot, which
it takes ahead of any queued event within one cycle, and the bank's read
pipeline of 3 cycles: at most 12 ``hclk`` cycles in all. Saturated traffic
cannot delay it further.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 7.5 ns
     - everything not listed below
   * - ``lane_clk0`` to ``lane_clk3``
     - ``lane_clk0`` to ``lane_clk3``
     - 7.49925 ns
     - ``lane_rx`` and the FIFO's write side
   * - ``hclk``
     - ``hclk``
     - 15 ns
     - ``ahb_slave``
   * - ``test_clk``
     - ``test_clk``
     - 40 ns
     - every domain in mode ``shift``

All functional clocks are mutually asynchronous. The lane period is the
fastest that the specification allows (133.33 MHz plus 100 ppm). The
crossings are the time base into each lane and each FIFO's pointers (Gray,
through ``sync_2ff``), the FIFO's read data (qualified by the synchronized
write pointer), the bridge (request and acknowledge through ``sync_2ff``,
address and data held stable), the lane configuration and counters (held
stable, qualified by synchronized toggles), and the interrupt. Every crossing
is bounded by ``set_max_delay 6.0 -ignore_clock_latency`` with its hold check
removed. A data path held to 6 ns settles before the pointer that qualifies
it has passed its two synchronizer flops.

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1: ``test_clk`` then drives all six clock roots through the muxes,
the reset synchronizers are bypassed and the clock gates are open. Scan has
8 chains, balanced within 10%, each in one clock domain where it can, with a
lockup latch where it changes domain, and none ending on a synchronizer's
first stage.

Clock trees
~~~~~~~~~~~

Each domain has its own tree from its mux. ``clk_core`` spans the whole L
from the south edge, within 2.7 ns of insertion delay and 0.6 ns of skew.
Each lane tree stays in its lane's region. Input hold decides the lane
trees' insertion delay: the earliest data reaches the pin register 0.8 ns
after the lane clock at the pin, and at the slow corner the register's hold
time, the 50 ps of hold uncertainty and the 5% early derate leave about
1.05 ns as the largest tree delay that still meets hold. The lane trees
therefore aim at 1.0 ns, below the specification's 1.2 ns, and delay cells on
the lane data inputs make up any rest. The SRAM clock pins are balanced with
their capture registers.

Gray buses
~~~~~~~~~~

Each Gray bus (the time base into each lane, and each FIFO's write and read
pointers) must keep a spread of at most 1.5 ns across its bits at the first
synchronizer and at most 6 ns from launch to capture, at both corners. The
project's own script reports each bus's spread and delay. The time base has
one Gray register for each lane (kept apart in synthesis), and the placement
puts each bit of it in the free site beside the synchronizer flop that it
feeds, in the lane's cluster. A single register for the four lanes sent its
bits over 600 to 1,000 um of unequal wires, and their spread at a lane was
1.698 to 1.765 ns at the slow corner in the seventh sign-off run.

Floorplan
---------

The outline is an L: a 1.6:1 rectangle less a northwest notch, a third of the
width by half the height, which holds the front-end macro. With the bounding
box ``W`` by ``H`` (``W = 1.6 H``), the L's area is ``5/6 W H``. The core is
the L less a 20 um margin for the power ring. Its area follows from the
starting utilization of 53% over the cells after scan replacement and the
six SRAMs (577,600 um2). The first synthesis sets the figure, which the run
records give with the die's size.

Lanes 0 and 1 enter on the notch's east face and lanes 2 and 3 on its south
face. Each lane's receiver and FIFO storage sit at its pins, with the FIFO's
read side and deskew stage toward the inner corner of the L, where the two
arms meet. The symbol histogram's counters, ``sync_loop`` and ``llr_unit`` sit
there. Each bin's four-event increment is a single-cycle loop fanned out from
every lane, so the corner keeps the four lanes' registered outputs equally
close to it.

The fold banks lie in the southwest below lanes 2 and 3, bank 0 mirrored
(MX) and bank 1 upright (R0), facing a shared channel of at least 60 um that
holds their capture registers and control. At 702.83 um they are narrower
than the frozen notch (798.72 um), so their column with its 10 um halo ends
65.7 um west of the notch line (the floorplan stage prints it), and the
rows east of it run on under the notch. The LLR RAMs stand in the east column
beside the link pins, in two pairs that each face a channel. ``ahb_slave``,
``csr`` and the clock and test pins are on the south edge between the two
SRAM groups.

Signals route on Metal2 to Metal5. TopMetal2 belongs to the chip.

Power grid
----------

The grid uses the Metal1 rails, Metal5 straps and TopMetal1 straps, with the
block's supply pins on TopMetal1 and nothing on TopMetal2. Metal5 straps
cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The
chip feeds the block where its TopMetal2 straps cross the block's TopMetal1
straps, at the pitch that the integration notes state, and the static drop
must stay within 3% on each rail. In a chip the block's share of that drop
adds to the top level's.

The grid is sized for a drop of at most about 2% (24 mV) on each rail with
the feed of the integration notes, every 100 um on each strap, which leaves
a third of the specification's 3% to the chip's part. The figures below take
the kit's sheet and cut resistances (Metal1 0.135 ohm/sq, TopMetal1
0.021 ohm/sq, 20 ohm for each cut of Via1 to Via4, 4 ohm for TopVia1) and
the power of the bench's sustained workload in the fourteenth sign-off run,
95.0 mW, of which the SRAMs take 1.65 mW. At 1.2 V the rows draw 77.8 mA
from each net over about 2.14 mm2 (the core's L less the SRAMs and their
halos), 36 mA/mm2 on average.

- Metal1 rails, 0.44 um wide (0.307 ohm/um). ``VDD`` and ``VSS`` alternate
  at each row edge, so a rail feeds the two rows beside it, 7.56 um of
  height: 0.27 uA per um of rail. A rail fed at both ends of a length L drops
  i r L\ :sup:`2`/8 at its middle; fed from one end, i r L\ :sup:`2`/2 at
  the far end, four times as much as over 2L fed from both. Between two
  straps of one net (75.6 um) that is 0.06 mV, and 0.24 mV over 75.6 um
  beyond the last strap.
- Via stacks from Metal1 to TopMetal1 where a strap crosses a rail of its
  net: five cuts at each of Via1 to Via4 and two TopVia1 cuts, 18 ohm. Each
  carries the current of 75.6 um of rail, 21 uA, so 0.37 mV: the largest
  part of the drop.
- TopMetal1 straps, 2.2 um wide (0.0095 ohm/um), one of each net every
  75.6 um, each serving a 75.6 um column: 2.7 uA per um. Fed every 100 um
  they drop 0.03 mV between feeds, and 0.07 mV over the 74 um beyond a
  ``VSS`` strap's last feed.

The sum, 0.5 mV on average, stays under 2% even where the local current is
ten times the average, which leaves room for the clock buffers and the
lane clusters. The same terms give the rule that the grid must keep: a
rail fed from one end reaches 2.4 mV, a tenth of the budget, at 240 um at
the average current. So every rail must be fed at every strap that crosses
it, and none from its ends alone. The fourteenth run broke that rule: the
SRAM grid's halo, as wide as the rows' cut, took the via stacks of the rail
at each SRAM's edge over its whole width, so that the rail below
``u_llr_ram2`` was fed from one end across 787 um and dropped 35.8 mV
(2.99%) while ``VSS``, whose rails there were fed, dropped 1.6 mV. The
SRAM grid's halo is now 8 um, two less than the rows' cut, which keeps
every stack; the floorplan check measures each rail's feeds (at most
1.05 pitch between two, and one pitch beyond the last). The grid was drawn
again with that halo on the fourteenth run's final layout, and sign-off's
IR script of that run, with its power for each cell, read 1.80 mV (0.15%)
on ``VDD`` and 1.55 mV (0.13%) on ``VSS``, against 35.8 mV and 1.55 mV with
the old halo drawn the same way.

Metal5 straps over the rows would not serve this budget. Metal5 runs east
to west like the rails, so a Metal5 strap feeds no rail except the one under
it, and its only gain, a second path between TopMetal1 straps, lowers a part
that is already 0.03 mV. A pair of 1.8 um straps every 75.6 um would take
about 10 of the 180 Metal5 tracks in that pitch (6%), on the layer that
carries the long east-west nets (886,000 um of Metal5 wire in the fourteenth
run, 22% of all signal wire). Metal5 is therefore used where it is needed,
across the SRAMs' upright Metal4 supply pins at a 12 um pitch, and the
rows climb to TopMetal1 directly. TopMetal1 carries no signal, so its
straps cost no routing track; their via stacks block Metal2 to Metal5 only
where they cross a rail. Current density is far inside the kit's limits:
each rail segment carries 21 uA against 0.44 mA for a 0.44 um Metal1 line
and 2 mA for five Via1 cuts, and each strap at most about 4 mA against
33 mA.

Spare cells
-----------

The block carries spare gates so that a fix after tape-out can be made in
the metal layers alone. After global placement, ``flow/spare_cells.tcl``
puts a cluster of 13 cells on a square grid of 250 um over the rows: two
``sg13g2_inv_2``, one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_a21o_1`` and one
``sg13g2_mux2_1``, whose 20 inputs are tied to the cluster's two
``sg13g2_tielo`` and one ``sg13g2_tiehi`` cells, at most eight to each (the
constraints' fanout limit), and whose outputs are left free. That covers an
inverted or buffered signal, a two-input gate, an AND-OR term and a
selection; the tie cells give the constants, and the ``sg13g2_tiehi``
drives only four inputs. A grid point on an SRAM, its halo or the notch
moves to the nearest free spot within half a pitch, or is left out; the
cells fixed under the SRAM pins and the time base copies are kept clear,
while a cluster may sit inside a lane cluster, whose flops legalization
moves aside by a cluster's width. The cells and their tie nets are fixed and
``dont_touch``, so repair and the ECO leave them alone. There is no spare
flop: a ``dont_touch`` flop stops the clock tree builder, and a fix that needs
a register would have to take one from logic that it replaces.

The spare cells are added to the layout only, so the synthesized netlist
and its cell count do not change. The floorplan check counts them by
master and cluster, checks that their inputs are tied within their cluster
and their outputs free, that they are fixed and ``dont_touch``, that they
are 0.7% to 1.5% of the other cells, and that every cell of every unit has
a cluster within 250 um (Manhattan distance); the counts and places of the
release are in the integration notes.

ECO 1
-----

This section and the next describe releases 1.4 and 1.5, which were built
as ECOs on release 1.3's layout. Their make files, scripts and patches run
at commit ``58d7d93``; ``rtl/`` and ``tb/`` have held both patches since,
and release 1.6 is laid out from them afresh.

ECO 1 makes ``LLR_DROPPED``, ``FOLD_DROPPED`` and ``LANE_LATE`` clear on a
write (interface document, Clearing the status counters). It is built on
release 1.3's final database, whose RTL, scripts and constraints stay as they
are. The RTL change is ``eco/eco1_clear_counters.patch``, which make applies
to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/source``, and the patched
copy is synthesized as the reference for equivalence. All 128 changed
register bits already count in ``clk_core``, and the write reaches that
domain through the existing bridge, so the ECO adds no flop and no crossing.

No tool computes a functional patch, so ``flow/eco1_patch.tcl`` writes it by
hand at the counters' inputs, finding every register by its RTL name. A
gate between each counter bit's present next-state net and its D pin keeps
the old value without a clear, and gives 0, or the clearing cycle's
increment for the low bits, with one. The decode reads the bridge's
registered address, its ``write`` flag and the ``EXECUTE`` state bit, as the
RTL's write strobe does. The changed registers' fan-in cones were not
copied in, because the adders and saturation logic behind them stay as they
are and only their result is overridden. The spare cells were not used: a
cluster holds 10 gates and the patch needs 179 cells around the CSR,
and the spares stay for a fix after tape-out, when only metal can change.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Purpose
   * - Address decode
     - 18
     - the global page and its two words, the lane pages and each lane's
       word
   * - Taps
     - 4
     - buffers on ``addr[4]``, ``addr[5]``, ``addr[7]`` and ``llr_drop_add``,
       whose new loads would pass the fanout limit of 8
   * - Counter gates
     - 139
     - one for each bit (``sg13g2_nor2b_1`` or, where the increment enters,
       ``sg13g2_mux2_1``), a second for ``LLR_DROPPED``'s 10 low bits, and
       the AND of the clear with ``llr_drop_add``
   * - Clear buffers
     - 18
     - each clear net in groups of at most 8 nearby pins
   * - Hold delay cells
     - 6
     - one ``sg13g2_dlygate4sd1_1`` on each endpoint that sign-off's
       parasitics of release 1.3 read under the hold margin of 0.03 ns, all
       six of them write data pins of the LLR RAMs
   * - Antenna diodes
     - 13
     - added by the antenna repair of the new routes

The new cells go into free sites with every start cell locked, so that no
cell of release 1.3 moves, and only the nets that a new cell joins are
routed again. The ECO's sign-off configuration (``signoff/carabid_pcr_eco1.toml``)
holds the same limits, keeps ports, pins, pin order, outline, clock tree and
placement of the start, and bounds the cells added at 185, the sum in the
table without the antenna diodes, which sign-off leaves out of its count as
it does fill.

ECO 2
-----

ECO 2 gives the version field of ``ID`` the value 2 (interface document,
Version field of ID), so that software can tell a part that clears the status
counters from release 1.3. It is a metal-only change on ECO 1's final
database, made as a part changes once its base masks exist: no cell is
added, removed, moved or resized, fill included, and only spare cells and
existing pins are joined again. The RTL change is one constant in ``csr``,
in ``eco/eco2_id_version.patch``, which make applies to ECO 1's patched copy
in ``build/eco2/source``; that copy is synthesized as the reference for
equivalence.

Logic
~~~~~

Synthesis folded the ``ID`` constant into the read multiplexer, so no gate
holds it. The version changes bits 0 (1 to 0) and 1 (0 to 1). Each read data
register ``bus_rdata[b]`` has a load gate ``D = Q & hold | value``, and
``value`` is the read data whenever the read load condition ``L`` holds
(``EXECUTE``, a read, no fold bank address), since ``hold`` is then 0. The
read of ``ID`` is ``L`` with the global page (``addr[11:6] == 0``) and word
0 (``addr[5:2] == 0``). Both decodes exist as nets of the read multiplexer,
and ``L`` is an input of bit 0's value gate. The patch therefore changes
each bit's ``value`` ahead of the buffer that carries it to the load gate:

- bit 1: ``value | L & id_word``, one ``sg13g2_a21o_1``;
- bit 0: ``value & !(L & id_word)``, an ``sg13g2_inv_2`` and an
  ``sg13g2_a21oi_1``;
- ``id_word`` = global page AND word 0: an ``sg13g2_a21o_1`` whose ``B1``
  stays on its tie-low.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Beside
     - Distance
   * - ``spare_14_12``
     - ``sg13g2_a21o_1``
     - ``id_word``, the AND of the global page and word 0
     - the word 0 decode (``_051910_``)
     - 19 um
   * - ``spare_4_12``
     - ``sg13g2_a21o_1``
     - bit 1's new value
     - bit 1's value gate (``_053014_``)
     - 113 um
   * - ``spare_4_2``
     - ``sg13g2_inv_2``
     - bit 0's value, inverted
     - bit 0's value gate (``_053055_``)
     - 89 um
   * - ``spare_4_5``
     - ``sg13g2_a21oi_1``
     - bit 0's new value
     - bit 0's value buffer (``place16787``)
     - 52 um

Distances are Manhattan, between cell centres, as ``flow/eco2_patch.tcl``
reports them. A patch at the buffers' inputs leaves the buffers' own long
wires to the load gates (on Metal2 to Metal5) as they are, so only short
nets on Metal2 and Metal3 change. The decode and the value gates lie about 240 um apart,
so the AND sits in the cluster beside the decode (``spare_14``) and the
three value gates in the cluster beside the value gates (``spare_4``); one
net, ``id_word``, crosses between them. The first choice, a NAND and an
inverter in ``spare_14``, could not be routed: a wire of another net runs
on Metal2 over the NAND's output pin. Equivalence with the patched RTL
(sign-off's ``equiv``) proves the function.

Layers and masks
~~~~~~~~~~~~~~~~

The router moves neighbouring wires and clock trunks even where they are
marked fixed, so ``flow/eco2_route.tcl`` reads the patched layout from DEF
into a session of its own, turns every other net's wires into special
wires, and routes the 12 changed nets alone on Metal2 and Metal3, at a
fixed 4 threads so that every build gives the same wires. The router's
patches (RECT in DEF) are held too: the database's path shapes leave them
out, so ``flow/eco2_def.py`` reads them from the DEF. ``flow/eco2_splice.py``
copies the new wires into the patched database and checks each copy
against its route. Pin access adds Via1 with its
Metal1 enclosure, so the changed masks are Metal1, Via1, Metal2, Via2 and
Metal3; every layer from Via3 up is held, and ``[frozen] layers`` names
them. A diode would change the base layers, so antennas are mended by
routing alone. The new wires are short and end on Metal3, so that each gate
meets its driver's diffusion by the time Metal3 is made; the route session's
``check_antennas`` reads no violation, and sign-off's ``antenna`` check
judges the final layout.

The ECO's sign-off configuration (``signoff/carabid_pcr_eco2.toml``) keeps
ports, pins, pin order, outline, clock tree, placement and base layers of
ECO 1's layout, holds the eight upper layers, and bounds cells added,
removed, resized and moved at 0.
