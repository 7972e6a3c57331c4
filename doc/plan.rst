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
count takes two cycles. ``sync_loop`` must deliver its step within 8 cycles of
the close. The requirements bound the loop at 8 cycles from a symbol's last
slot closing to its correction at all four deskew stages. A slot is closed
when its window closes, since only then are all of its events known, so the
bound counts from the window's close.

Latency from a slot's end to its close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With aligned offsets, a symbol's last slot ends at ``R[m+1]``. The close
needs every running lane's head entry to carry a lane time of at least
``R[m+1]/256 + MAX_AGE + 1``, which is 17 slots after the end. That entry is
written 0 to 3 lane cycles later (at once under traffic, by a marker when
idle), reaches the read side after the pointer's synchronizer (2 to 3
cycles), and the close is decided in the cycles that follow (the deskew and
timer pipeline). The close therefore comes 20 to 26 cycles after the last
slot ends, with most of it set by ``MAX_AGE``. The LLR word follows at most
16 cycles after the close.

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
slots, which is 1 slot at depth 8, 9 at 16 and 17 at 24, and proportionally
longer leads at lower rates. The lead includes what the lanes' offsets leave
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
holds their capture registers and control. At 702.83 um they are wider than
the notch, so their column reaches 30 to 50 um east of the notch line, and
the floorplan reserves that strip. The LLR RAMs stand in the east column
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
