Carabid-PCR interface
=====================

Carabid-PCR is the photon-counting receiver of a short-range optical modem.
It takes photon events from the four quadrants of the SPAD array's TDC macro,
brings them from four forwarded lane clocks into the slot clock, histograms
them per symbol and sends four 8-bit log-likelihood ratios (LLRs) per 16-PPM
symbol to the LDPC decoder. This page gives everything that is seen at the
ports and registers. You can verify the block from it alone. The reasons
behind the sizes are in the plan.

Link format
-----------

A slot is one ``clk_core`` cycle of 7.5 ns. A symbol is 20 slots: data slots
0 to 15, then guard slots 16 to 19. A pulse in data slot ``k`` carries the
4-bit value ``k``, so bit ``b`` of the symbol is bit ``b`` of ``k``. One symbol
takes 150 ns, which gives 26.67 Mb/s. A codeword is 2,048 bits, which is 512
symbols or 512 LLR words.

Ports
-----

All ports are active high unless the name ends in ``_n`` or is ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - own
     - slot clock, 133.33 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, also resets the lanes through their own synchronizers
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1
     - own
     - forwarded clock of each TDC quadrant, 133.33 MHz within 100 ppm
   * - ``lane_data0`` .. ``lane_data3``
     - in
     - 32
     - ``lane_clkN``
     - event words, sampled on the rising edge
   * - ``hclk``
     - in
     - 1
     - own
     - AHB clock, 66.67 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, asserted at any time, released on ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - level interrupt
   * - ``llr_data[31:0]``, ``llr_valid``, ``llr_last``
     - out
     -
     - ``clk_core``
     - LLR link to the decoder
   * - ``llr_ready``
     - in
     - 1
     - ``clk_core``
     - decoder accepts a word
   * - ``test_clk``
     - in
     - 1
     - own
     - scan clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``test_clk`` at every clock root and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``test_clk``
     - scan chains

In mode ``shift`` (``test_mode`` and ``scan_en`` at 1), every clock root
takes ``test_clk`` and the reset synchronizers pass ``rst_n`` straight through.
The tester then times every pin against the rising edge of ``test_clk``.

.. list-table::
   :header-rows: 1

   * - Pins in mode ``shift``
     - Tester timing
   * - every input, ``rst_n`` and ``hresetn`` included
     - changes from 0 to 10 ns after the rising edge
   * - every output
     - strobed 10 ns before the next rising edge, held 2 ns after the strobe

Both resets are high while the chains shift. They may be pulsed between
shifts for a capture of the reset state, under the same input timing.

Event word
----------

Each lane delivers one 32-bit word per lane clock cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``kind``
     - 0 idle, 1 event, 2 and 3 reserved
   * - 29:24
     - ``pixel``
     - pixel within the quadrant, 0 to 63
   * - 23:8
     - ``coarse``
     - whole lane cycles from the photon's cycle to the edge that carries the
       word
   * - 7:0
     - ``fine``
     - photon position within its lane cycle, in 1/256 of a cycle

The word is sampled on a rising edge of ``lane_clkN``. Call the lane time of
that edge ``t``. The photon then arrived in lane cycle ``t - coarse - 1`` at
fraction ``fine/256``, so its stamp is ``256*(t - coarse - 1) + fine`` in units
of 1/256 slot. Stamps and lane times are taken modulo 2\ :sup:`20` and
2\ :sup:`12` respectively.

A word is dropped, and counted in the lane's own counter, in this order of
checks:

1. ``kind`` 0 (idle): dropped, not counted.
2. ``kind`` 2 or 3: counted as reserved.
3. ``coarse`` greater than ``MAX_AGE`` (16): counted as stale.
4. the pixel's bit set in the lane's active pixel mask: counted as masked.
5. the lane's FIFO full: counted as overflow.

Time base and lane time
-----------------------

The core keeps a free-running 12-bit time base that counts ``clk_core``
cycles from ``rst_n``. It is sent Gray-coded to every lane. Each lane keeps
its own 12-bit lane time. Four lane cycles after the lane's reset ends, the
lane time is loaded with the synchronized time base plus 3 (the synchronizer
and load delay), and from then on it advances by one every lane cycle. Before
that load, the lane delivers nothing. The lane time therefore starts within
about one slot of the time base and then drifts with the lane's own
frequency.

A lane writes one FIFO entry for each event that passes the checks above. When
it has written nothing for 3 lane cycles, it writes a marker in the fourth, so
that an entry enters the FIFO at least every 4 lane cycles while the lane runs.
Every entry carries the lane time ``t`` of the edge that sampled its word (for
a marker, the edge of the cycle in which it was made). That is the lane's
progress. Markers carry zero age and fine fields. A marker that finds the
FIFO full is tried again in the next cycle. Words that arrive after the
lane's reset but before its time is loaded are ignored without a count, and
an event that arrives while the FIFO's write side is closed (during either
side's reset) counts as overflow. No later event of that lane can have a stamp below
``256*(t - MAX_AGE - 1)``.

Lane drift is reported in ``LANE_DRIFT``: the lane time of the entry that
the core read last, less the time base at that read, as a signed 12-bit
number of slots. A lane at +100 ppm gains one slot on ``clk_core`` every
10,000 cycles.

Unequal lane frequencies
~~~~~~~~~~~~~~~~~~~~~~~~~

The four lane clocks are each within 100 ppm of 133.33 MHz and may differ
from one another by up to 200 ppm. Two lanes at +100 and -100 ppm move one
slot apart every 5,000 cycles, and they keep moving apart for as long as the
link runs. The shared loop follows the common phase. Each lane also has its
own tracking loop (`Lane tracking`_) that follows its difference from the mean
of the running lanes, so the lanes stay aligned without software. The largest
difference from the mean is 150 ppm (one lane at +100 ppm and three at
-100 ppm), which is 0.768/256 slot per symbol. The trim must keep following
that for as long as the link runs, so it has no end stop. It wraps modulo
2\ :sup:`20` like all raw time, and ``LANE_TRACK`` shows its present value.

Elastic buffers
---------------

Each lane has a flop FIFO of ``FIFO_DEPTH`` entries (a top-level parameter,
any even number from 8 to 24, 16 by default). An entry is an event or a marker
with its lane time, age and fine code. The read side is in ``clk_core``. A
full FIFO drops the new entry. Depth changes how much skew and burst the
block absorbs, never its throughput. The read side takes at most one entry
per ``clk_core`` cycle, so a lane that sends an event in every cycle of a
clock 100 ppm faster than ``clk_core`` gains one entry every 10,000 cycles
and overflows in the end. Real traffic is far below that rate.

Raw event time
--------------

In ``clk_core`` each lane's deskew stage turns a stamp into raw time::

   raw = stamp + LANE_OFFSET + track

``LANE_OFFSET`` is the software offset of the lane and ``track`` is the lane's
tracking trim (`Lane tracking`_), both 20-bit values in 1/256 slot. The sum is
taken modulo 2\ :sup:`20`, so an offset or a trim stands for either sign, and
an offset can align a lane however far its time has drifted from the time
base. The deskew stage adds ``LANE_OFFSET`` and ``track`` in a register ahead
of the stamp, so the first entry to use a change of either is one read in the
cycle after the change. An event that waits at the head is judged again in
every cycle with the values then in force.

All time arithmetic is modulo 2\ :sup:`20`. Where this page compares two
times, in the window bounds and in the close condition alike, ``a >= b``
means that ``(a - b) mod 2^20``, read as a signed 20-bit number, is 0 or
more, and ``a < b`` means that it is negative. This is exact while the two
lie within 2,048 slots of each other, which holds for aligned lanes.

Symbol windows
--------------

The receiver places symbols as windows in raw time. Window ``w`` starts at
``R[w]`` and ends where window ``w+1`` starts. Within it, slot ``s`` covers
``[R[w] + 256*s, R[w] + 256*(s+1))`` for ``s`` of 0 to 18, and slot 19 runs from
``R[w] + 256*19`` to ``R[w+1]``, which may be slightly more or less than a
slot. Each slot has four quarters, 64/256 of a slot each, by bits 7:6 of
``raw - R[w]``, and the phase of an event is bits 7:0 of ``raw - R[w]``. An
event at or beyond ``R[w] + 5120`` (possible when the next window starts a
little later) counts in slot 19, quarter 3, phase 255.

When ``RX_CTRL.enable`` rises, window 0 starts at ``R[0] = 256*(T + 32)``,
where ``T`` is the time base in the first cycle in which ``enable`` reads 1,
and ``R[1] = R[0] + 5120``. The first close comes at least 16 cycles after
that.
After that::

   R[w+1] = R[w] + 5120 + delta[w-2]

where ``delta[m]`` is the loop's step computed from symbol ``m``
(`Slot synchronization`_), and zero for ``m < 0``. So the correction from
symbol ``m`` applies to events at or after the start of symbol ``m+3``, at the
same raw time on every lane.

Two windows are open at a time, ``m`` and ``m+1``, one in each histogram half
(half ``w mod 2``). Each
running lane's deskew stage looks at its FIFO head in order:

- a marker is read and only updates the lane's progress.
- an event with ``raw`` before ``R[m]`` is late: it is read, dropped and
  counted in ``LANE_LATE``.
- an event in window ``m`` or ``m+1`` is read and placed in that window's
  slot and quarter.
- an event at or after the end of window ``m+1`` waits at the head of the
  FIFO until its window opens. After a step of ``LANE_OFFSET`` or ``track``
  it is judged with the new value, so it may then be placed, late or still
  waiting.

Each lane places at most one event per cycle.

A window closes when every running lane has passed its end by ``MAX_AGE``::

   256*(t_head - MAX_AGE - 1) + LANE_OFFSET + track >= R[m+1]

where ``t_head`` is the lane time of the lane's FIFO head entry, or of the
entry read last while the FIFO is empty. A held event counts as progress.
Two closes are at least 16 cycles apart. When ``m`` closes, its half's 80
bins are copied to the LLR unit and the loop, the half is cleared, and
window ``m+2`` takes it. Window ``m+2`` opens at once for events before
``R[m+2] + 4992``, the earliest that ``R[m+3]`` can be (19.5 slots on), and
wholly when ``R[m+3]`` is set, at most 8 cycles after the close. A lane that
delivers an event every cycle therefore never waits at a close.

With no running lane, no window closes.

While ``RX_CTRL.enable`` is 0 no window is open: every running lane's entries
are read and discarded without a count, both histogram halves are cleared, and
the loop's ``P`` and ``I`` are held at 0. A close that would be decided in the
cycle in which ``enable`` falls is not taken, as if ``enable`` had fallen a
cycle earlier: no word is written and ``SYMBOL_COUNT`` does not count it. If
``enable`` falls within 8 cycles after a close, that close's step and its slip
count may be lost. When ``enable`` rises the symbol
count restarts at 0. If the LLR buffer holds part of a codeword then, the
words of it that the link has not yet shown are discarded as on an overflow
and counted in ``LLR_DROPPED``, so the next codeword starts whole. A word
already shown on the link cannot be withdrawn: if the decoder has taken part
of that codeword, writing restarts at the next 512-word boundary and the
decoder sees a short codeword without ``llr_last``. Software avoids this by
draining the link before it sets ``enable`` again.

Running, stopped and enabled lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane is running when its ``RX_CTRL.lane_enable`` bit is set, it is not in
reset, and it is not stopped.

A lane is in reset while its FIFO's read side is not ready. That starts in the
first cycle in which ``RX_CTRL.lane_reset[i]`` reads 1, or with ``rst_n``, and
ends 2 to 3 lane cycles (the lane's reset synchronizer) and then 2 to 3
``clk_core`` cycles (the FIFO's synchronizer) after ``lane_reset[i]`` reads 0
again. A lane without a clock stays in reset until its clock returns. The lane
time is loaded 4 lane cycles after the lane's reset synchronizer releases, and
``STATUS.lane_ready`` shows the load 2 to 3 ``clk_core`` cycles later, so a
lane whose ``lane_ready`` bit reads 1 is out of reset. Its FIFO stays empty
from the end of the reset until the first entry of the reloaded lane time.

A lane's FIFO is read whether the lane runs or not. While ``lane_enable`` is 0,
while the lane is stopped, and while ``RX_CTRL.enable`` is 0, each entry is
read as soon as it reaches the read side and discarded without a count.
``LANE_DRIFT`` follows every entry read, so it stays current for a disabled
lane.

A lane is stopped when its FIFO has been empty for 8 consecutive ``clk_core``
cycles after it has delivered at least one entry since it was enabled. A lane
that has delivered no entry since it was enabled is stopped after 16
consecutive empty cycles, counted from the first cycle in which
``lane_enable`` reads 1. A lane has delivered an entry once its FIFO has been
non-empty in a cycle with ``lane_enable`` at 1.

Both limits follow from the marker interval. A running lane writes an entry at
least every 4 lane cycles, and apart from the synchronizer's fixed delay the
read side sees each write within one cycle, so a running lane's FIFO is never
empty for more than 5 cycles and 8 rule it out. After a reset the lane writes
its first marker 5 lane cycles after its time is loaded, and the read side sees
it 2 to 3 cycles later. That is at most 6 cycles after ``STATUS.lane_ready``
can first read 1, and the 5-cycle bound holds from then on. A lane enabled
after its ``lane_ready`` bit reads 1 therefore delivers within 6 cycles of its
enable if its clock runs, and 16 cycles leave more than twice that. A lane
whose clock stopped between ``lane_ready`` and its enable is marked stopped
after the 16 cycles and does not hold up the closes.

Stop detection looks only at the FIFO and ``lane_enable``, and the FIFO of a
lane in reset is empty. A lane reset with ``lane_enable`` still set is
therefore marked stopped after 8 cycles, or 16 if it had delivered nothing,
which is why the restart below clears ``lane_enable`` first. A stopped lane
stays stopped, is left out of every close, and has its entries read and
discarded, until software clears its ``lane_enable`` bit.
``STATUS.lane_stopped`` and ``IRQ_STATUS.lane_stopped`` report it. A lane that
is not running never holds up a close.

When a lane's clock stops, the words sampled at its last two rising edges stay
in the receiver and are lost; every earlier word is delivered. Those two
words, and every word sampled after the clock restarts and before the lane's
reset, are discarded, because the lane is stopped.

To restart lane ``i`` after its clock stopped, take a running lane ``r`` as
the reference and follow these steps:

1. Clear ``lane_enable[i]``, write ``lane_reset[i]`` to 1 and then to 0, and
   wait until ``STATUS.lane_ready[i]`` reads 1. The reset reloads the lane time
   from the time base and clears the lane's trim.
2. Read ``LANE_DRIFT[r]``, ``LANE_DRIFT[i]`` and ``LANE_TRACK[r]`` one after
   another, and write ``LANE_OFFSET[i]`` as follows, modulo 2\ :sup:`20`, with
   the drifts taken from bits 11:0 of their registers::

      LANE_OFFSET[r] + LANE_TRACK[r] + 256*(LANE_DRIFT[r] - LANE_DRIFT[i])

3. Set ``lane_enable[i]``.
4. Set ``FOLD_CTRL`` to symbol mode with lane ``i`` alone in its lane mask,
   clear the fold banks, and let data traffic run for a few hundred symbols.
   Read slots 0 to 19 of lane ``i``'s bank (bins ``8*s`` to ``8*s + 7`` for
   slot ``s``). The guard slots carry no pulses, so the four consecutive slots
   with the fewest counts, taken modulo 20, are the guard as this lane sees it.
   If they start at slot ``16 + e`` (with ``e`` from -10 to 9, modulo 20), the
   lane's events land ``e`` slots late, and you write
   ``LANE_OFFSET[i] - 256*e`` to ``LANE_OFFSET[i]``.

Step 2 aligns the lane to within a few slots. ``LANE_DRIFT`` is the lane time
of the entry read last less the time base in the cycle of that read. An entry
is written 2 lane cycles after the edge whose time it carries, and the
pointer's synchronizer and the phase between the clocks add 1 to 3
``clk_core`` cycles before it is read. An entry read as soon as it reaches the
read side therefore gives a drift 3 to 5 slots below the true difference
between the lane time and the time base, and an entry that queued in its FIFO
reads lower by the cycles it queued. Lane ``i`` is disabled,
so its entries are read at once, and its first marker is in
``LANE_DRIFT[i]`` within 7 cycles of ``STATUS.lane_ready`` turning 1, sooner
than any register access that follows the read of ``STATUS``. Lane ``r``'s
entries can queue behind an event held at its FIFO head, a few cycles at most
at the link's traffic. Step 2 therefore leaves lane ``i`` less than 2 slots
off, plus that queueing, well inside the 10 slots either way that step 4
resolves. Between steps 3 and 4 the lane's events count in the slots where
they land, which weakens the LLRs of those symbols. With
``RX_CTRL.track_enable`` set, the lane's tracking then removes the remaining
fraction of a slot, starting from trim 0.

Symbol histogram
----------------

Each half has 80 bins (20 slots by 4 quarters) of 5-bit counters that
saturate at 31. In one cycle a bin adds the number of events placed in it by
all four lanes, 0 to 4, saturating.

LLR computation
---------------

For a closed window, ``n[s]`` is the sum of slot ``s``'s four bins (0 to 124).
``D`` is ``LLR_CTRL.dead_slots`` (0 to 7), ``A`` is ``LLR_CTRL.active_pixels``
(values above 256 count as 256 and 0 counts as 1), and ``W`` is
``LLR_CTRL.weight``. For data slots ``s`` of 0 to 15::

   dead[s] = n[s-1] + ... + n[s-D]     (slots before 0 are the previous
                                         closed window's slots 19, 18, ...;
                                         zero for window 0 after every
                                         rise of enable)
   live[s] = max(A - dead[s], 1)
   R(L)    = floor(65536 / L)          (for L of 1 to 256)
   c[s]    = floor(n[s] * A * R(live[s]) / 65536)

For each bit ``b`` of 0 to 3::

   M0[b]  = max of c[s] over data slots s with bit b of s = 0
   M1[b]  = max of c[s] over data slots s with bit b of s = 1
   LLR[b] = clamp(floor(W * (M0[b] - M1[b]) / 64), -128, 127)

A positive LLR means that bit 0 is more likely. The LLR word is
``{LLR[3], LLR[2], LLR[1], LLR[0]}`` with ``LLR[0]`` in bits 7:0, two's
complement. One word is written to the LLR buffer for every closed window,
within 16 cycles of its close. On an idle link the word appears on
``llr_valid`` 20 cycles after the close, 44 to 48 cycles after the end of the
window's last slot.

Slot synchronization
--------------------

At each close of window ``m`` the loop finds the peak data slot ``p``, the
slot of 0 to 15 with the largest ``n[s]`` (the lowest index on a tie), and
forms the early-late error from its bins::

   e = (q2 + q3) - (q0 + q1)

With ``LOOP_CTRL.enable`` set, the PI filter then updates::

   I        = sat16(I + e)
   delta[m] = clamp(floor(16*e / 2^KP) + floor(I / 2^KI), -128, 127)

in 1/256 slot, where ``KP`` and ``KI`` are ``LOOP_CTRL.kp_shift`` and
``ki_shift``. A positive error means the pulses sit late in their slot, and
the positive step moves the later windows later. With the loop disabled,
``delta[m]`` is 0 and ``I`` is cleared. A window with no event in any data
slot has ``e = 0``.

``LOOP_PHASE`` holds the sum of all steps so far, ``P``, as a signed 16-bit
number that wraps. The plan's phase within half a slot is
``P - 256*round(P/256)``, with ``round(P/256) = floor((P + 128)/256)`` taken
modulo 256. Each time it changes, the symbol at that boundary is one slot
longer or shorter in the time of ``clk_core``, and ``SLIP_COUNT`` counts it
(up when it grows by one, including the wrap of ``P``). While the loop is
disabled, ``I`` is held at 0. The new step is in all four deskew stages within 8 cycles
of the close. At each close ``I`` changes two cycles before ``P``, so a read
can return the new ``I`` with the previous ``P``.

Lane tracking
~~~~~~~~~~~~~

With ``RX_CTRL.track_enable`` set, each deskew stage also counts, for each
open window, its own events in quarters 0 and 1 (early) and 2 and 3 (late) of
data slots. At the close of window ``m``, with ``e[i] = late[i] - early[i]``
for running lanes and 0 for others, and ``N`` the number of running lanes,
each running lane ``i`` forms::

   d[i] = N*e[i] - (e[0] + e[1] + e[2] + e[3])
   s[i] = sat16(acc[i] + d[i])

and then updates its trim and its accumulator ``acc[i]`` by the first row
that applies, with ``TRACK_THRESHOLD`` from ``LOOP_CTRL.track_threshold``
(0 to 255):

.. list-table::
   :header-rows: 1

   * - Condition
     - Trim
     - New ``acc[i]``
   * - ``s[i] >= TRACK_THRESHOLD``
     - falls by one
     - ``s[i] - TRACK_THRESHOLD``
   * - ``s[i] <= -TRACK_THRESHOLD``
     - rises by one
     - ``s[i] + TRACK_THRESHOLD``
   * - otherwise
     - unchanged
     - ``s[i]``

``acc[i]`` is a signed 16-bit value, and ``sat16`` saturates the sum at
-32,768 and 32,767. The remainder is kept, so the trim moves by one at most
per close, and at every close while ``d[i]`` stays at the threshold or beyond.
The trim and ``LANE_TRACK`` change within 8 cycles of the close.
One unit is 1/256 slot. A step moves no event by more than 29 ps, so it needs
no common boundary. The trim is a 20-bit value that wraps modulo
2\ :sup:`20` and applies as `Raw event time`_ describes. ``LANE_TRACK`` reads
it as 20 bits, and reading it as a signed number is left to software.

Lanes that are not running keep their trim and accumulator, and every lane
keeps them when ``RX_CTRL.enable`` rises. Both are held at 0 while the lane is
in reset (`Running, stopped and enabled lanes`_), so they start from 0 with
each reload of the lane time. Nothing else clears them.

``TRACK_THRESHOLD`` sets how fast a trim can follow. Take ``k`` as the
expected number of signal photons per lane per symbol, pulses that fit in a
quarter slot, and the other lanes centred in their slots so that their ``e``
averages 0. A lane whose pulses sit a quarter slot late counts all its ``k``
photons as late, so ``e[i] = k`` and ``d[i] = (N - 1)*k``. With the remainder
kept, its trim then steps ``(N - 1)*k / TRACK_THRESHOLD`` times per close on
average, and never more than once. A lane 150 ppm from the mean needs 0.768
steps per symbol, which gives the rule::

   TRACK_THRESHOLD <= (N - 1)*k / 0.768 = 1.30*(N - 1)*k

A lane that meets it follows within a quarter slot. A lower threshold follows
more closely but lets photon noise move the trim more.

The rule takes the other lanes' ``e`` as averaging 0, and it is the shared
loop (`Slot synchronization`_, ``LOOP_CTRL.enable`` set) that keeps the
pulses of the lanes balanced between the early and late halves of their
slots. With the loop off, the trims also move the lanes that have no drift
towards a drifting one, since ``d`` follows the mean of the lanes, and at a
few photons per lane per symbol the lanes can come to count early (or late)
together for hundreds of closes. ``d`` then shows no difference between
them, and a drifting lane can leave its quarter slot and lose its slot
although the threshold meets the rule. The rule is for the loop on.

The reset value of 32 suits four running lanes with at least 8.2 signal
photons per lane per symbol. Four lanes with 4 photons each need 15 or less. With one running lane, ``d``
is 0, so the trim moves only while ``acc`` is at or beyond the threshold, and
at every close with a threshold of 0.

Folded histogram
----------------

Two banks of 256 bins of 32 bits, each in one two-port SRAM. Bank 0 counts
lanes 0 and 1, bank 1 lanes 2 and 3, each lane only if its bit in
``FOLD_CTRL.lane_mask`` is set. Each placed event increments one bin by one,
saturating at 2\ :sup:`32` - 1:

- phase mode (``FOLD_CTRL.mode`` 0): bin ``(raw - R[w]) mod 256``, the event's
  phase within its slot.
- symbol mode (mode 1): bin ``8*s + q8``, where ``s`` is the slot (0 to 19) and
  ``q8`` is bits 7:5 of the phase. Bins 160 to 255 stay untouched. With one
  lane selected, the bins show where in the receiver's symbol the pulses
  land, so software can set the lanes' offsets by whole slots (during a
  preamble of one known symbol).

Each bank takes one update per cycle. Events wait in a four-entry queue per
bank. An event that finds its queue full is dropped and counted in
``FOLD_DROPPED``. An arrival may take a place that the same cycle's update
frees. When two events arrive with one place left, the lower lane's event is
kept. An AHB read of a bin, and each step of a clear, take the
bank's next slot ahead of the queue. A read returns the bin's count including
every update that entered the bank's pipeline before the read did. Writing
``FOLD_CTRL.clear`` clears both banks, one bin per cycle, in 256 cycles;
events already queued when the clear starts are discarded without a count,
events that reach a bank in the cycle of the clear's start or during the
clear are dropped and counted, and
``STATUS.fold_busy`` is set until the clear ends. An AHB read during a clear
returns the bin's value at that step of the clear (0 if already cleared). An
AHB read of a bin completes within 12 ``hclk`` cycles.

LLR buffer and link
-------------------

The four LLR SRAMs form one circular buffer of 1,024 words, two codewords.
Words of codeword ``k`` are written in order at addresses ``512*(k mod 2)``
onwards. Symbol counting starts at 0 when ``RX_CTRL.enable`` rises, so
codeword ``k`` holds the LLR words of symbols ``512*k`` to ``512*k + 511``.

A word is freed as the decoder takes it. The link is valid/ready: a word
moves when ``llr_valid`` and ``llr_ready`` are both high at a rising edge of
``clk_core``. ``llr_valid`` stays high, with ``llr_data`` and ``llr_last``
stable, until the word moves. ``llr_last`` is high with word 511 of every
codeword.

When a word arrives and the buffer already holds 1,024 words, the codeword
being written is discarded whole: the write address returns to its first
word, the words of it already written are freed (the decoder has read none of
them, because it is 1,024 words behind), and the rest of its words are
dropped. Writing resumes with the first word of the next codeword, at the
same address. Every discarded or dropped word counts in ``LLR_DROPPED``, and
``IRQ_STATUS.llr_overflow`` is set. The decoder therefore only ever sees
whole codewords, each ended by ``llr_last``. The link delivers up to one word
per cycle; the steady rate is one word per symbol, 213.3 Mb/s of LLRs for
26.67 Mb/s of data.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``hclk`` cycles (120 ns)
     - the core, every lane (through each lane's reset synchronizer), the
       FIFOs, both histograms, the loop, the LLR buffer's pointers, every
       register and counter. The AHB side answers ERROR to every register or
       bin access while the core is in reset.
   * - ``hresetn``
     - 2 ``hclk`` cycles (30 ns)
     - the AHB slave only. An access in progress is abandoned; the core
       completes it at its own address and direction or ignores it, and the
       bridge returns to idle.
   * - ``RX_CTRL.lane_reset[i]``
     - written 1, then 0 (at least 4 ``clk_core`` cycles apart)
     - lane ``i``'s receiver, both sides of its FIFO, and its trim and
       tracking accumulator. The lane's time is reloaded when its reset ends.

Every reset is asserted asynchronously and released on its own clock.
``rst_n`` may be released at any time and passes a reset synchronizer in each
domain. ``hresetn`` has none, because the AHB-Lite bus reset is released
synchronously to ``hclk``: its release must meet the AHB input timing (at
most 8.2 ns after the rising edge of ``hclk``), and the first address phase
may follow at the next rising edge. A FIFO
is reset as a unit: while either side is in reset, the read side is empty and
the write side writes nothing. No port accepts a transfer while the logic
behind it is in reset: ``llr_valid`` is 0 during ``rst_n``, lane words are
ignored during the lane's reset, and AHB accesses are ignored during
``hresetn`` (``hreadyout`` is 1, ``hresp`` OKAY, ``hrdata`` 0). The SRAM contents are not
cleared by any reset; the fold banks must be cleared by ``FOLD_CTRL.clear``
after power-up.

In test mode (``test_mode`` at 1), ``RX_CTRL.lane_reset[i]`` resets only the
read side of lane ``i``'s FIFO and its trim and tracking accumulator. The
lane's receiver and the FIFO's write side are then reset by ``rst_n`` alone,
because the ``lane_reset`` flops lie on the scan chains and must not reset
the lanes while they shift. The receiver keeps its lane time and counts, so
``STATUS.lane_ready`` stays 1.

After ``hresetn`` or a lane reset ends, the first access is served normally.
The AHB side sees the end of ``rst_n`` through a two-flop synchronizer, and a
release just before an edge of ``hclk`` can be seen one edge later. After
``rst_n`` rises, an address phase at the first or second rising edge of
``hclk`` gets ERROR, one at the third gets ERROR or is served, and from the
fourth edge on accesses are served.

AHB-Lite slave
--------------

The slave answers word accesses (``hsize`` 2) with ``htrans`` NONSEQ or SEQ
and ``hsel`` high while ``hready`` is high. Any other ``hsize`` gets an ERROR
response. IDLE and BUSY get a zero-wait OKAY. Every word access, unmapped
addresses included, crosses to the core through a four-phase request and
acknowledge, so each takes between 6 and 12 ``hclk`` cycles of wait states. Reads of unmapped addresses return 0 and
writes to them, or to read-only registers, are ignored, both with OKAY. The
ERROR response is the usual two cycles (``hreadyout`` 0 then 1, ``hresp``
high in both).

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, synchronized into ``hclk``. It is 0
while either reset is asserted.

Register map
------------

Addresses are byte addresses on ``haddr[11:0]``; bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_5203
     - 31:8 block identifier (0x504352); 7:0 version
   * - 0x004
     - ``RX_CTRL``
     - RW
     - 0
     - 0 ``enable``; 1 ``track_enable``; 7:4 ``lane_enable``; 11:8
       ``lane_reset``
   * - 0x008
     - ``STATUS``
     - RO
     - 0, then ``lane_ready`` as the lanes load
     - 3:0 ``lane_stopped``; 7:4 ``lane_ready`` (lane out of reset and time
       loaded); 8 ``fold_busy``; 9 ``snapshot_busy``; 10 ``load_busy``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``llr_overflow``; 1 ``lane_stopped``; 2 ``late_event``; 3
       ``fold_drop``; 4 ``slip``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``LLR_CTRL``
     - RW
     - 0x0100_0340
     - 7:0 ``weight`` (64); 10:8 ``dead_slots`` (3); 24:16 ``active_pixels``
       (256)
   * - 0x018
     - ``LOOP_CTRL``
     - RW
     - 0x0020_0840
     - 0 ``enable``; 7:4 ``kp_shift`` (4); 11:8 ``ki_shift`` (8); 23:16
       ``track_threshold`` (32)
   * - 0x01C
     - ``LOOP_PHASE``
     - RO
     - 0
     - 15:0 ``P``; 31:16 ``I``
   * - 0x020
     - ``FOLD_CTRL``
     - RW
     - 0x0000_00F0
     - 0 ``mode``; 7:4 ``lane_mask``; 8 ``clear`` (write 1 starts a clear,
       reads 0)
   * - 0x024
     - ``SNAPSHOT``
     - WO
     - 0
     - write 1 to bit 0: every lane copies its four counters into
       ``LANE_COUNT_A`` and ``LANE_COUNT_B``
   * - 0x028
     - ``LANE_LOAD``
     - WO
     - 0
     - write 1 to bit ``i``: lane ``i`` takes its ``LANE_MASK`` registers
   * - 0x02C
     - ``RX_START``
     - RO
     - 0
     - 19:0 ``R[0]`` of the last rise of ``enable``
   * - 0x030
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - windows closed since ``enable`` rose (32 bits, wraps)
   * - 0x034
     - ``LLR_DROPPED``
     - RO, WC from ECO 1
     - 0
     - LLR words discarded or dropped (32 bits, saturating)
   * - 0x038
     - ``FOLD_DROPPED``
     - RO, WC from ECO 1
     - 0
     - 15:0 bank 0; 31:16 bank 1 (saturating)
   * - 0x03C
     - ``SLIP_COUNT``
     - RO
     - 0
     - 15:0 up; 31:16 down (wrapping)
   * - 0x040 + 0x20*i
     - ``LANE_OFFSET``
     - RW
     - 0
     - 19:0 offset in 1/256 slot, modulo 2\ :sup:`20`
   * - 0x044 + 0x20*i
     - ``LANE_TRACK``
     - RO
     - 0
     - 19:0 trim in 1/256 slot, modulo 2\ :sup:`20`
   * - 0x048 + 0x20*i
     - ``LANE_DRIFT``
     - RO
     - 0
     - 11:0 signed drift in slots; 27:16 lane time of the entry read last
   * - 0x04C + 0x20*i
     - ``LANE_MASK_LO``
     - RW
     - 0
     - pixels 31:0, 1 masks the pixel
   * - 0x050 + 0x20*i
     - ``LANE_MASK_HI``
     - RW
     - 0
     - pixels 63:32
   * - 0x054 + 0x20*i
     - ``LANE_LATE``
     - RO, WC from ECO 1
     - 0
     - 15:0 late events (saturating)
   * - 0x058 + 0x20*i
     - ``LANE_COUNT_A``
     - RO
     - 0
     - snapshot: 15:0 reserved; 31:16 stale
   * - 0x05C + 0x20*i
     - ``LANE_COUNT_B``
     - RO
     - 0
     - snapshot: 15:0 masked; 31:16 overflow
   * - 0x800 to 0xBFC
     - ``FOLD_BANK0``
     - RO
     - none
     - bin ``(addr - 0x800)/4`` of bank 0
   * - 0xC00 to 0xFFC
     - ``FOLD_BANK1``
     - RO
     - none
     - bin ``(addr - 0xC00)/4`` of bank 1

The lane counters live in the lane's clock. They are 16-bit saturating and
cleared only by the lane's reset. A write to ``SNAPSHOT`` sets
``STATUS.snapshot_busy`` until all four lanes have copied them, which takes
a few ``clk_core`` cycles when every lane is clocked. A lane that is in reset
or has no clock is skipped after 64 ``clk_core`` cycles and keeps its old
snapshot. Every request waits the full 64 cycles before it skips a lane, and a
skipped lane takes no part of the request when its clock returns.
``LANE_LOAD`` works the same way with ``load_busy``: a skipped lane keeps its
old mask until the next ``LANE_LOAD``, and a lane's mask is all zeros after
its reset. A write to ``SNAPSHOT`` or
``LANE_LOAD`` while its busy flag is set is ignored, and so is a write to a
lane's ``LANE_MASK_LO`` or ``LANE_MASK_HI`` while that lane's load is pending.
Reads of ``LANE_COUNT_A`` and ``LANE_COUNT_B`` return the last completed
snapshot. ``LANE_LATE`` counts in ``clk_core``. ``IRQ_STATUS.lane_stopped`` is
set when a lane becomes stopped. Bits outside the listed fields read 0 and
ignore writes, and the write-only registers read 0.

Clearing the status counters (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 clears ``LLR_DROPPED``, ``FOLD_DROPPED`` and ``LANE_LATE`` only
with ``rst_n``, and ignores writes to them. From ECO 1 on, a word write with
any data to one of them (access WC in the table) clears it. All three count in
``clk_core``. The clear takes effect in exactly one core cycle, the one in
which the bridge executes the write, which lies between the write's address
phase and its OKAY. A read likewise samples its register in one core cycle
between its address phase and its OKAY. Any such pair of cycles may occur, so
with events arriving, a read that follows a clear returns the events counted
from the clearing cycle up to the read's cycle, and a testbench must accept
the range that these two windows allow.

An event in the clearing cycle itself is counted from zero, so that the
register then holds that cycle's increment alone: an LLR drop adds the number
of words discarded in that cycle (1 to 512), a late event adds 1, and
``FOLD_DROPPED`` adds 0 to 2 to each bank. A clear of a saturated register
works the same way. Events between a read and the next clear are counted in
neither, so a clear does not give a gap-free total. To measure a rate, clear
the register, wait, and read it. The interval is then known to within one
access at either end. A write to ``FOLD_DROPPED`` clears both banks' halves
together. A write to lane ``i``'s ``LANE_LATE`` clears that lane's count
alone. The ``IRQ_STATUS`` bits of these events are not changed by a clear.

The wrapping counters ``SYMBOL_COUNT`` and ``SLIP_COUNT`` stay read-only,
because software takes differences of them. The lane counters behind
``LANE_COUNT_A`` and ``LANE_COUNT_B`` stay cleared by the lane's reset alone,
because a clear of them would have to cross each lane's clock. A write to any
of them is ignored with OKAY, as before.

While ``rst_n`` is asserted and ``hresetn`` is not, a clearing write gets
ERROR like any register access and changes nothing; the counters are held at
0 by the reset. While ``hresetn`` is asserted, every access is ignored with
OKAY, whatever the state of ``rst_n``. A clearing write in progress when
``hresetn`` is asserted may or may not take effect, as for any register write
that ``hresetn`` abandons, but if it does, it takes effect before the core
executes the first access that starts after ``hresetn`` is released.

Parts of release 1.4 (ECO 1) keep the ``ID`` value of release 1.3. Software
that must tell them apart clears ``RX_CTRL.enable``, so that no event is
counted, then reads ``LANE_LATE`` of a lane whose count is not 0, writes it
and reads it again. A part that clears reads 0, and one that does not reads
the same count. Where every lane's count is 0, the test cannot tell. The
version field of ``ID`` marks parts from ECO 2 on, as described in the next
section.

Version field of ID
~~~~~~~~~~~~~~~~~~~

``ID`` holds the block identifier in bits 31:8 and the version in bits 7:0.
This document describes version 3. The register map is the same in every
version.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Version
     - Status counters cleared by a write
   * - 1.3
     - 0x5043_5201
     - 1
     - no
   * - 1.4 (ECO 1)
     - 0x5043_5201
     - 1
     - yes
   * - 1.5 (ECO 2)
     - 0x5043_5202
     - 2
     - yes
   * - 1.6
     - 0x5043_5203
     - 3
     - yes

Software checks bits 31:8 for the identifier first. A version of 2 or more
means that the part clears ``LLR_DROPPED``, ``FOLD_DROPPED`` and ``LANE_LATE``
on a write. A version of 1 may be release 1.3 or 1.4, and software then uses
the write-and-read test above. Parts of versions 1 and 2 differ from this
document where the integration notes list their faults. A version that the
table does not list is not described here, and software treats it as
version 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - a fold bank's update slot
     - an AHB read, a clear step and queued events in one cycle
     - the AHB read goes first, then the clear step, then the queue; the
       queue loses nothing unless it is full
   * - a fold bin
     - an update in flight and an AHB read of the same bin
     - the read returns the count with every update that entered the
       pipeline before it
   * - LLR buffer full
     - a new LLR word and a full buffer
     - the codeword being written is discarded whole, as described above
   * - a lane FIFO full
     - a new entry
     - the entry is dropped; an event counts as overflow
   * - a window close against late events
     - an event for window ``m`` after ``m`` closed
     - the event is late, dropped and counted in ``LANE_LATE``
   * - ``RX_CTRL`` write and a close
     - a changed ``LANE_OFFSET`` or ``lane_enable`` in the cycle of a close
     - the close uses the values from before the write
   * - ``IRQ_STATUS`` write-one-to-clear and a new event of the same bit
     - both in one cycle
     - the bit stays set
   * - ``LLR_DROPPED``, ``FOLD_DROPPED`` or ``LANE_LATE`` (ECO 1)
     - a clearing write and an increment in one ``clk_core`` cycle
     - the register reads the increment alone; the count from before is lost
       and the event is not
   * - the same, at saturation (ECO 1)
     - a clearing write to a register at its maximum, with or without an
       increment
     - the register reads that cycle's increment, 0 without one, and counts
       on from there
   * - the same, in reset (ECO 1)
     - a clearing write while ``rst_n`` is asserted (and ``hresetn`` is
       not), or with its address phase at one of the first three rising
       edges of ``hclk`` after the release
     - the write gets ERROR and changes nothing (at the third edge it may
       instead be served); the counters read 0 after the reset
   * - ``RX_CTRL.enable`` and a close
     - ``enable`` falling in the cycle in which a close is decided
     - the close is not taken: no word, and ``SYMBOL_COUNT`` does not count it
   * - ``LOOP_CTRL`` and a close's step
     - a ``LOOP_CTRL`` write landing within 8 cycles after a close
     - that close's step may take each field (``enable``, ``kp_shift``,
       ``ki_shift``) from the old value or the new
   * - the tracking settings and a close's trim update
     - a write of ``RX_CTRL.track_enable`` or ``LOOP_CTRL.track_threshold``
       landing within 8 cycles after a close
     - that close's trim update may use the old value for some lanes and the
       new value for others
