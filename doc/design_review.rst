Carabid-PCR design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked through
the plan by reading. The changes that came after those reviews (the lane
tracking loops, the fold banks' symbol mode, stopping a lane after 8 empty
cycles and the early opening of window ``m+2``) were reviewed the same way
from the requirements and the plan alone. Each row gives the failing case,
its severity, what the specification now does about it, and the testbench
scenario (``+test=NAME``) or flow run that covers it. Where the bench's limit
of 12 runs puts several scenarios in one run (``+test=a,b``), the row names the
run as well. Rows 1 to 12 are the first
review, rows S1 to S5 the second and rows R1 to R6 the third. Rows E1 to E6
are the review of ECO 1 (the specification's section on clearing the status
counters, with its register map entries and rows of "Where requests meet"),
worked through by one reviewer who had the requirements and that section;
rows E7 and E8 came up while its testbench scenario was written from the
same section. Rows V1 to V4 are the review of ECO 2 (the version field of
``ID``), worked through by one reviewer who had the requirements' part on the
specification and the register map with its reset and ECO sections.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A lane at 7.49925 ns stamped from the time base synchronized at each
       event steps by a slot every 10,000 cycles and toggles while its edge
       sits in the Gray bits' spread.
     - serious
     - Each lane keeps its own time, loaded once from the synchronized time
       base, so stamps are continuous. The core reports each lane's drift.
     - ``drift``
   * - 2
     - A slot step applied mid-symbol lands data slots 8 to 15 one slot off,
       at a different photon time on each lane.
     - serious
     - The step from symbol ``m`` moves the start of symbol ``m+3``, the same
       raw time for every lane.
     - ``slip``
   * - 3
     - FIFO depth 24, a saturated lane at +100 ppm: a fixed close delay makes
       its events late, so throughput depends on depth.
     - serious
     - Windows close on the lanes' progress (markers every 4 lane cycles,
       ``MAX_AGE``), and events for unopened windows wait in the FIFO.
     - ``late``, ``workload``
   * - 4
     - Lanes 0 and 1 at 0.5 events per cycle each: an AHB read of bank 0
       never gets a read slot and the bus hangs.
     - serious
     - AHB reads and clear steps take the bank's next slot ahead of the
       queue; a read completes within 12 ``hclk`` cycles.
     - ``fold``
   * - 5
     - ``rst_n`` held low with ``hresetn`` high, then a register read: the
       core never acknowledges; a toggle handshake can also return stale
       data.
     - serious
     - ``rst_n`` reaches ``hclk`` through a reset synchronizer, accesses to
       the core during its reset get ERROR, and the bridge is four-phase.
     - ``resets``, ``reset_min``
   * - 6
     - The decoder holds ``llr_ready`` low until two codewords are written:
       the next codeword overwrites unread words and ``llr_last`` ends a
       broken codeword.
     - serious
     - One 1,024-word circular buffer that frees each word as it is read;
       overflow discards the codeword being written whole.
     - ``backpressure``
   * - 7
     - A shortened symbol and a catching-up lane bring closes 19 cycles apart
       or closer, while ``llr_unit`` had 20 cycles per symbol.
     - serious
     - Closes are at least 16 cycles apart; ``llr_unit`` and ``sync_loop``
       finish within 16 and 8 cycles of a close.
     - ``slip``, ``lane_stop``
   * - 8
     - The loop's 8 cycles counted from the end of a symbol's last slot
       cannot be met, since the close comes 24 to 28 cycles later.
     - serious
     - Not met, and listed as a miss: the correction reaches the deskew
       stages 30 to 34 cycles after the last slot ends and first moves
       symbol ``m+3``, because the window closes only once every lane's
       entries past the slot have crossed. The step itself takes 6 cycles
       from the close, within the window schedule's 8.
     - ``late`` (measured), bench probe of the loop, assertion in
       ``symbol_timer``
   * - 9
     - An AHB read of a fold bin in the cycle of that bin's write returns
       undefined data.
     - minor
     - AHB reads pass through the same address compare and forwarding as
       updates.
     - ``fold``
   * - 10
     - An event with ``coarse`` 0xFFFF wraps and looks fresh.
     - minor
     - ``lane_rx`` drops an event whose ``coarse`` exceeds ``MAX_AGE`` and
       counts it as stale.
     - ``late``
   * - 11
     - A lane tree at 1.2 ns misses input hold by 0.15 ns at the slow corner.
     - minor
     - Lane trees aim at 1.0 ns; delay cells on the lane inputs make up any
       rest.
     - clock-tree check of the first full run: lane trees 1.19 to 1.24 ns at
       the slow corner, still open
   * - 12
     - The stated box gives 50.3% utilization, and a 53% box is narrower
       across the notch than the fold banks.
     - minor
     - The box is derived from 53% at the first synthesis. The cells came out
       at 911,308 um2 after scan, so the die is 2,396 by 1,497 um and the
       notch 799 um wide: the fold banks now fit 66 um inside the notch line
       and need no strip beyond it.
     - floorplan stage, floorplan check
   * - S1
     - The decoder takes 100 words, then holds ``llr_ready`` low: dropping
       only the rest of the codeword leaves its first 100 words queued, so
       ``llr_last`` ends a corrupt codeword.
     - serious
     - On overflow the write address returns to the start of the codeword
       being written, which is discarded whole.
     - ``backpressure``
   * - S2
     - Nothing measured the symbol position, so a receiver that starts 7
       slots off locks with the error and decodes guard slots as data.
     - serious
     - The fold histogram has a symbol mode (20 slots by 8 phases) with a
       lane mask, from which software sets the lane offsets.
     - ``fold``
   * - S3
     - A stopped lane holds every close until it is marked stopped after 64
       cycles, and the other lanes' FIFOs overflow.
     - serious
     - A lane is marked stopped after 8 empty cycles; a running lane delivers
       an entry every 4 lane cycles.
     - ``lane_stop``
   * - S4
     - Lanes at +100 and -100 ppm move two slots apart within a codeword,
       which the shared loop cannot follow.
     - serious
     - Each lane has a slow tracking loop on its own events relative to the
       mean of the running lanes; the shared loop keeps the common phase.
     - ``drift``
   * - S5
     - With ``MAX_AGE`` of 20 and a shortened symbol, a held event blocks the
       entries that would close the window it waits for.
     - serious
     - ``MAX_AGE`` is 16, checked at elaboration to be at most 17, which the
       plan derives.
     - ``late``
   * - R1
     - Lanes at +100 and -100 ppm: each lane's trim must follow 0.512/256
       slot a symbol against the mean, reaches its end stop of 2,047 after
       80,000 cycles, and the lanes then slip a slot every 5,000 cycles.
       Clearing the trims when ``enable`` rises, with the lane times not
       reloaded, leaves the pairs 12 slots apart.
     - serious
     - The trim is 20 bits and wraps modulo 2\ :sup:`20` like raw time. It
       is cleared only while its lane is in reset, when the lane time is
       reloaded.
     - ``track_long``
   * - R2
     - A lane restarted after 1.3 M cycles at 100 ppm needs an offset beyond
       the 16-bit ``LANE_OFFSET``, and its old trim stays in place.
     - serious
     - ``LANE_OFFSET`` is 20 bits. The restart procedure sets it from a
       running lane's offset, trim and drift, and then removes the whole-slot
       rest with the fold histogram in symbol mode on data traffic.
     - ``restart``
   * - R3
     - A lane whose clock stops again between ``lane_ready`` and its enable
       never delivers, is never marked stopped, and holds every close.
     - serious
     - A lane that has delivered nothing since its enable is marked stopped
       after 16 empty cycles counted from the enable.
     - ``enable_dead`` (run with ``lane_stop``)
   * - R4
     - With 2 signal photons per lane per symbol the tracking loop steps at
       most once every fourth close, since the accumulator restarted at 0
       and lost the rest, and a lane at 100 ppm from the mean slips.
     - minor
     - The accumulator keeps the rest above the threshold. The
       specification gives the largest threshold for a given photon count.
     - ``track_low_signal`` (run with ``drift``): with the shared loop on,
       every lane within a quarter slot of the lanes' mean, words, trims,
       ``LOOP_PHASE`` and decoded symbols against the model, and lane 0's
       phases against the model and in its slot's centre quarters; then
       ``track_low_signal_loop_off``, the same lanes with the loop off,
       checks words, trims and phases against the model only
   * - R5
     - At ``FIFO_DEPTH`` 8 a lane that stops during a burst for window
       ``m+2`` holds the other lanes for 8 cycles, on top of the pointers'
       round trip, and their FIFOs overflow.
     - minor
     - The plan's depth budget now counts a lane's lead over the slowest
       running lane, the stop stall included: a depth ``D`` holds ``D - 7``
       slots of lead at full rate while that lane has traffic, and ``D - 8``
       while it is idle. The default of 16 keeps every event of
       the bench; depths 8 to 14 lose events, which the README lists.
     - ``depth_stop_burst`` (run with ``late``); at depth 8 it loses one
       event a lane
   * - R6
     - The plan did not say that the sync loop's 8-cycle bound counts from
       the window's close, what "in reset" means for a lane, or whether a
       disabled lane's FIFO is read.
     - minor
     - The specification now states each: the bound counts from the close,
       a lane is in reset until ``lane_ready``, and a disabled or stopped
       lane's entries are read and discarded.
     - ``lane_stop``, ``restart``
   * - E1
     - A clearing write while both resets are asserted: the first text gave
       ERROR for a write while the core is in reset and "ignored" for a
       write during ``hresetn``, so this case had two outcomes.
     - moderate
     - The specification now gives both: ERROR and no change while only
       ``rst_n`` is asserted, and every access ignored with OKAY while
       ``hresetn`` is asserted.
     - ``counter_clear`` (run with ``regs``) for ``rst_n``; from ECO 2,
       ``counter_clear_reset`` (run with ``resets``) sends clearing writes
       during ``hresetn`` alone and with ``rst_n``
   * - E2
     - Software reads ``LLR_DROPPED``, then clears it, with drops arriving:
       the drops between the read and the clear are in neither figure, so
       "no event is lost" did not hold for the sum of readings.
     - moderate
     - The specification limits the promise to the clearing cycle, states
       that events between a read and the next clear are counted in neither,
       and tells software to measure a rate by clearing, waiting and reading.
     - specification text; ``counter_clear`` reads after clears in traffic
   * - E3
     - A read issued just after a clear, with events arriving: the first
       text gave the clear's cycle but not the cycle in which a read samples
       its register, so the value read could not be predicted.
     - moderate
     - The specification places the clear in exactly one core cycle between
       the write's address phase and its OKAY, and the read's sample likewise,
       and says that a testbench accepts the range that the two windows allow.
     - ``counter_clear`` (run with ``regs``)
   * - E4
     - ``hresetn`` asserted while a clearing write is in flight in the bridge:
       the first text did not say whether the clear happens.
     - minor
     - It may or may not take effect, as for any register write that
       ``hresetn`` abandons, but if it does, it takes effect before the core
       executes the first access after the release.
     - from ECO 2, ``counter_clear_reset`` (run with ``resets``): a
       clearing write cut by ``hresetn`` in each of its cycles 0 to 13, and
       the first access after the release
   * - E5
     - The first text gave an LLR drop increment of up to 1,023 words in one
       cycle, the width of the drop count port, while the buffer discards at
       most one codeword half of 512 words.
     - minor
     - The specification gives 1 to 512.
     - ``counter_clear`` (run with ``regs``) checks each read against the
       model's drop counts; from ECO 2, ``counter_clear_reset`` drops 512
       words in one cycle from counts 0 and 512 and around a clear. No run
       brings ``LLR_DROPPED`` near saturation, which would take about 8.4
       million such drops.
   * - E6
     - Software cannot tell from ``ID`` whether a part clears the counters.
     - minor
     - Not changed in ECO 1, since the ``ID`` constant is folded into the
       read multiplexer and a change would need gates outside the counters.
       ECO 2 gives the version field the value 2, in metal on spare cells.
     - ``regs``, ``resets``, ``hreset_edge`` and ``test_mode`` check the
       whole ``ID`` value; they fail on ECO 1's RTL
   * - E7
     - A clear that wins over the increment of its own cycle reads at the
       ports like a correct clear one cycle later, which the clearing window
       allows, so no port-level check can see the rule broken.
     - moderate
     - Assertions in ``csr`` check, in every run, that the register holds
       the clearing cycle's increment in the next cycle (part of the ECO's
       patch).
     - every run; a ``csr`` whose clear wins fails them in ``counter_clear``
   * - E8
     - The specification gives no delay from a late entry, a fold drop or a
       discarded LLR word to its count, so a read right after an event has
       no exact expected value.
     - minor
     - Not changed. The testbench allows 8 core cycles for each such step.
       A probe of the bench measured about 4 to 5 cycles from an entry's
       write to its late count, 4.5 to 6 to a fold arrival, and one cycle
       from a dropped LLR word to its count.
     - ``counter_clear`` (run with ``regs``)
   * - V1
     - The test for a part that clears, with a late event in the clearing
       cycle: release 1.4 reads back 1 after the write, as release 1.3 can,
       so the test could call a clearing part one that does not clear. With
       every count at 0 it cannot run.
     - moderate
     - The specification now clears ``RX_CTRL.enable`` first, so that no
       event is counted, gives the outcome of each part, and says that the
       test cannot tell where every count is 0.
     - specification text; in ``counter_clear_reset`` a completed clearing
       write to a ``LANE_LATE`` with no event arriving reads 0
   * - V2
     - The first text said that the version field tells releases 1.3 and
       1.4 apart, while its table gives both version 1.
     - minor
     - The text now says that version 2 marks a part that clears, and
       version 1 may be either release.
     - specification text
   * - V3
     - A read of ``ID`` during ``hresetn`` completes with OKAY, but the
       specification did not give ``hrdata``, so software could take any
       value for a version.
     - moderate
     - The specification now gives ``hrdata`` 0 for every access ignored
       during ``hresetn``, as the AHB slave's reset holds it.
     - ``counter_clear_reset`` (run with ``resets``) reads ``ID``,
       ``LLR_DROPPED`` and a lane register during ``hresetn``, alone and
       with ``rst_n``, and checks ``hrdata`` in every cycle
   * - V4
     - "A version of 2 or more" bound releases that are not described, and
       software was not told to check the identifier.
     - minor
     - Software checks the identifier first, version 2 means a part that
       clears, and a version that the table does not list is treated as 1.
     - specification text
