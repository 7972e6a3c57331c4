# Carabid-PCR

Carabid-PCR is the photon-counting receiver of a short-range optical modem. It
takes photon events from the four quadrants of a SPAD array's TDC macro, each
on its own forwarded lane clock, brings them through elastic buffers and
deskew into a 7.5 ns slot clock, histograms them per 16-PPM symbol, keeps slot
synchronization with an early-late loop, and sends four 8-bit max-log LLRs per
symbol to an LDPC decoder. Registers and the folded histogram are reached over
an AHB-Lite slave. It is one flat block, `carabid_pcr`, on IHP SG13G2, with six
two-port 256x32 SRAMs, in an L-shaped outline whose notch holds the front end.

![Routed layout](runs/routed.png)

The picture is the routed layout of release 1.6, drawn by
`scripts/layout_picture.py` from the final DEF of the thirtieth sign-off
run (the pictures drawn from the twenty-eighth and thirty-second runs'
layouts are the same, byte for byte): the fold banks in the southwest, the LLR RAMs in the east
column and the notch in the northwest.

## Status

**Release 1.6** is a new layout of the present RTL. It repairs four faults
of releases 1.3 to 1.5, each shown at the ports by a testbench scenario
that fails on release 1.5's RTL and passes now:

| Fault | Repair | Scenario (run) |
|---|---|---|
| A write that `hresetn` cuts short is executed at the address and direction of a transfer driven during the reset (serious) | `ahb_slave` loads the request fields only with `hresetn` high | `hreset_abandon` (`reset_min`) |
| An offset or trim step while an event waits at a lane's FIFO head stops every close for good (serious) | `deskew` judges a held event with the lane's present correction, the one that its progress compare uses | `offset_step` (`late`) |
| A `SNAPSHOT` or `LANE_LOAD` that skips a lane without a clock stays pending in that lane | `csr` keeps a request toggle per lane and returns a skipped lane's toggle to its acknowledge | `skip_pending` (`lane_stop`) |
| A close in the cycle in which `RX_CTRL.enable` falls writes its word from the other histogram half | `symbol_timer` takes no close in that cycle | `enable_close` (`slip`) |

`ID` reads 0x5043_5203 (version 3). The specification states each
outcome (`doc/interface.rst`), and the integration notes tell the chip team
which releases have which faults and how software avoids them
(`doc/integration.rst`, Releases).

**Release 1.6 is signed off.** `make signoff THREADS=7 CPUS=0-6
SIGNOFF_FLAGS=--release` from a clean checkout of commit `1f33135` built
the layout from an empty folder, judged it under the release bars against
release 1.6's record, and ran every own check and view in the same run
(thirty-second run, `runs/signoff_thirtysecond.rst`):
`SIGNOFF PASS carabid_pcr: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Its figures and layout picture are those of the thirty-first run
(`3f72b6a`, the same design with the bench before its check of the LLR
buffer after a rise of `enable`).
DRC, LVS, parasitics, electrical, timing in both modes (setup +0.0525 ns,
hold +0.030 ns), IR, power (95.73 mW), bench (21 of 21), gatesim (24 of
24), coverage, mutants and the record (20 of 20 against `runs/signoff.csv`) all pass. So do the own
checks: the clock trees (`clk_core` skew 0.532 ns, insertion 2.405 ns) and Gray
buses at both corners, TopMetal2, scan shift through 8 chains, the
floorplan check, the chain description, each check's bad cases, and the
views with their bad inputs. The record in `runs/signoff.csv` was written
by the twenty-ninth run (`--record`, SIGNOFF PASS, 29 passed), and a clean
checkout of `218600a`, the same design before the record, gave SIGNOFF PASS
with every own check in the thirtieth run.

The testbench scenario `track_low_signal` runs with the shared loop on, as
the specification's tracking rule assumes, and checks alignment, words,
trims, `LOOP_PHASE`, decoded symbols and lane 0's phases;
`track_low_signal_loop_off` repeats it with the loop off and checks words,
trims and phases against the model without expecting the lock.

The sync loop misses the requirements' bound of 8 core cycles from a
symbol's last slot to its correction at the four deskew stages: the
correction comes 30 to 34 cycles after the slot ends (31 to 34 measured) and
first moves symbol `m+3`, because the window closes only once every lane's
entries past the slot have crossed into `clk_core` (`doc/plan.rst`, Close
spacing and unit budgets; row 8 of `doc/design_review.rst`). The miss is
listed in `signoff/pending`.

| Run | Layout | Verdict | Failed |
|---|---|---|---|
| twenty-second (`519ff9b`) | three ECO rounds, one skew buffer | SIGNOFF FAIL, 23 passed | routing, lvs, parasitics (the skew buffer's net unrouted), slack (-0.018 ns), electrical (3.119 ns, 334.8 fF), gatesim |
| twenty-third (`3114bd1`) | last round with `repair_design` on every net | stopped after timing | slack (-0.608 ns, 10 endpoints), electrical |
| twenty-fourth (`d1ae52b`) | last round with `repair_design` on the 5 nets over a limit, two skew buffers | SIGNOFF FAIL, 27 passed | electrical (2.519 ns), gatesim open (pending); own check: `clk_core` skew 0.616 ns |
| twenty-sixth (`e1878bc`) | second layout: LLR counts beside their selects, shared SRAM ties, no skew buffer | SIGNOFF FAIL, 25 passed | routing, lvs, parasitics (3 clock buffer nets of the first ECO round open), gatesim open (pending) |
| twenty-seventh (`4c49d2f`) | the same routed database, ECO rounds rerun with the incremental routing opened first | SIGNOFF FAIL, 27 passed | parasitics (one shared SRAM tie net extracted as partial), gatesim open (pending) |
| twenty-eighth (`6a14ac9`) | the twenty-seventh's second ECO round, last round rerun with one SRAM pin on a tie cell of its own | SIGNOFF OPEN, 28 passed | gatesim open (pending); every own check passes |
| twenty-ninth (`218600a`, layout of `7c21d84`) | `make layout` from an empty folder, sign-off with `--record` and the corrected `track_low_signal` | SIGNOFF PASS, 29 passed | none; writes release 1.6's record |
| thirtieth (`218600a`) | clean checkout, `make signoff SIGNOFF_FLAGS=--record` | SIGNOFF PASS, 29 passed | none; every own check and view passes |
| thirty-first (`3f72b6a`) | clean checkout, `make signoff SIGNOFF_FLAGS=--release` | SIGNOFF PASS, 30 passed | none; record 20 of 20, every own check and view passes |
| thirty-second (`1f33135`) | clean checkout, `make signoff SIGNOFF_FLAGS=--release`, bench with the check after a rise of `enable` | SIGNOFF PASS, 30 passed | none; record 20 of 20, gatesim 24 of 24, every own check and view passes |

Releases 1.3 to 1.5 (release 1.3's layout, ECO 1 in free sites, ECO 2 in
metal) rebuild at commit `58d7d93`. Its `make signoff THREADS=7
SIGNOFF_FLAGS=--release` from a clean checkout rebuilt all three and gave
SIGNOFF PASS for each under the release bars, with record 20 of 20 and
every own check and view (twenty-fifth run, `runs/signoff_twentyfifth.rst`).
Their scripts, patches and configurations stay in `flow/`, `eco/` and
`signoff/`, outside the build and CI. Their earlier records are
`runs/signoff_nineteenth.rst` to `runs/signoff_twentyfirst.rst`.

| Target (specification) | Bound | Release 1.5 | Release 1.6 (thirty-first run) | Run |
|---|---|---|---|---|
| Throughput on the LLR link | at least 26.66 Mb/s | 26.668 Mb/s | 26.669 Mb/s | bench `workload`: 1.5 eighteenth run, 1.6 thirty-first |
| Sync loop, from a symbol's last slot to its correction at all four deskew stages | 8 `clk_core` cycles | the same design, not measured | **not met**: 30 to 34 cycles (31 to 34 measured over 396 windows), first moving symbol `m+3` | bench `workload` with `--define LOOP_PROBE` at `9036616` |
| Setup, func, slow corner | slack not negative | +0.044 ns | +0.0525 ns | 1.5 eighteenth run, 1.6 thirty-first |
| Hold, func and shift, slow and fast | slack not negative | +0.031 ns worst (fast) | +0.030 ns worst | the same |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.225, 0.225, 0.45 and 1.2 ns; 0.05 ns | the same | constraints, sign-off `sdc` check |
| Skew, every domain | 0.6 ns | `clk_core` 0.395 ns, lanes 0.020 to 0.156 ns, `hclk` 0.014 ns | `clk_core` 0.532 ns, lanes 0.029 to 0.145 ns, `hclk` 0.009 ns | own clock-tree check |
| Insertion, `clk_core` | 2.7 ns at slow | 2.252 ns | 2.405 ns | own clock-tree check |
| Insertion, lane clocks | 1.2 ns at slow | 0.982 to 1.037 ns | 0.982 to 1.037 ns | own clock-tree check |
| Gray bus spread and delay, both corners | 1.5 ns and 6 ns | at most 0.964 ns and 2.125 ns at slow, 0.369 ns and 0.845 ns at fast | at most 1.288 ns and 2.598 ns at slow, 0.487 ns and 1.059 ns at fast | Gray bus report |
| Frozen outline | die area at most 3,586,764 um2 | 3,586,764 um2 (2,396.16 x 1,496.88 um) | the same | sign-off `goals` |
| Static IR drop | 3% per rail | `VDD` 0.146% (1.75 mV), `VSS` 0.130% (1.55 mV) at 94.9 mW | `VDD` 0.137% (1.65 mV), `VSS` 0.133% (1.60 mV) at 95.7 mW | 1.5 fifteenth run, 1.6 sign-off `ir` |
| DRC and LVS | no marker | pass | pass | sign-off |
| Electrical limits | slew, capacitance and fanout of the kit | pass | pass | sign-off `electrical` |
| Cells | about 31,000 (62,000 ceiling) | 60,236 synthesized; no cell added by ECO 2, 4 spare gates used | 61,460 synthesized; 663 spare cells, all free | sign-off `size` check |
| Mutants | 26 of 30, 14 of 20 control | 100% and 85% (30 of 30, 17 of 20) | 100% and 85% | sign-off `mutants` |
| Coverage | 90% lines and branches | 98.4% and 97.1% | 98.8% and 97.8% | sign-off `coverage` |
| TopMetal2 | nothing of the block | 0 shapes | 0 shapes | own TopMetal2 check |
| Scan shift | every chain | 8 chains pass | 8 chains pass | own scan shift simulation |

Release 1.5's figures are the eighteenth to twenty-first runs' (its
layout and ECO 2's record); releases 1.3 and 1.4 are in the records of
the fifteenth to nineteenth runs. Each run is listed in `runs/runs.csv`
with a record in `runs/`.

### Release

Release 1.6 is commit `3f72b6a` (thirty-first run, under the release
bars); its RTL, flow and constraints are those that the twenty-eighth run
judged at `6a14ac9`, and its bench and record are newer. Commit `1f33135`
changes only the bench and passes the same bars on the same layout
(thirty-second run). Its RTL is release
1.5's (release 1.3's `rtl/` with ECO 1's and ECO 2's patches, folded in)
with the four repairs and the LLR buffer's held count formed beside its
selects, which `scripts/equiv_registers.sh` proves equal to the module
before (every output and register next state; a changed count gives FAIL).
Its flow is release 1.3's with these changes:

- the scan stage lets neighbouring SRAM pins of one value share a tie cell
  (`runs/route_shared_ties.rst`);
- the route stage repairs slew and setup a second time on the second
  global routes and leaves Metal3 an adjustment of 0.35
  (`runs/route_repaired_rtl.rst`);
- the ECO stage runs three rounds, each opening the incremental routing
  before its first new cell; the last buffers the nets still over a limit
  to four fifths of it and gives one SRAM pin a tie cell of its own (its
  shared tie net was extracted as partial); no round delays a register's
  clock.

`make signoff` lays out, signs off and checks this one layout.

Release 1.5 is commit `cdb7a33` (twentieth and twenty-first runs), release
1.4 commit `c134fec` (nineteenth run) and release 1.3 commit `08805c1`
(fifteenth and sixteenth runs). Releases 1.4 and 1.5 were ECOs on release
1.3's layout; all three rebuild at commit `58d7d93`. Release 1.2 (commit
`11ca740`, fourteenth run) and 1.1 (commit `e2a06d0`, tenth and twelfth
runs) came before; release 1.0 (commit `cd1faa4`) was not signed off.

### RTL freeze and later changes

The RTL was frozen at commit `dfbd51f` with a die bounding box of 2,396.16 x
1,496.88 um and a notch of 798.72 x 748.44 um, which the locked limits now
hold as a goal on the die area. Each later RTL change has its reason in its
commit message and, where a review found it, in `doc/design_review.rst`:

- the FIFO's head entry in a register, and the LLR unit's pair compare
  beside its multiply (global-route report of the third full run);
- the fold banks' write pins driven from registers, with a third forwarding
  level, and the fold increments as kept Kogge-Stone prefixes (hold cells on
  the SRAM's data pins, then a ripple chain across the SRAM channel);
- the LLR buffer's discard counts formed beside their compare, and the LLR
  unit's scaled count over two cycles (placement and global-route reports);
- 20-bit lane trims that wrap and clear only in reset, a 20-bit
  `LANE_OFFSET`, a lane stopped 16 cycles after an enable that brings no
  entry, and a tracking accumulator that keeps its remainder (review rows R1
  to R4);
- one Gray time base register for each lane, kept apart in synthesis and
  placed beside that lane's synchronizer (Gray bus report of the seventh
  run: 1.698 to 1.765 ns of spread from one shared register);
- ECO 1's counter clear and ECO 2's `ID` version, folded into `rtl/`, and
  release 1.6's four repairs with `ID` version 3 (the table above);
- the LLR buffer's held count formed for each outcome with and without the
  take, so that the discard compare and `llr_ready` only select
  (`runs/route_shared_ties.rst`; equal to the module before by
  `scripts/equiv_registers.sh`).

The bench, coverage and mutants pass after them (fifteenth run, and
the twenty-second, twenty-fourth and twenty-sixth to thirty-second runs
for release 1.6).

### Closed

- The LLR buffer's count of held words after `RX_CTRL.enable` rises is
  seen at the ports: after the rise over a whole codeword and part of the
  next, `backpressure` keeps the decoder held while the lanes write one
  more codeword, then checks that `LLR_DROPPED` rose by exactly the
  discarded part plus one count for each later word, and that both
  codewords arrive whole with `llr_last` at words 511 and 1023. With the
  rise's update of that count removed from `rtl/llr_buffer.sv`, both
  checks fail (`LLR_DROPPED` rose by 647 where 137 was due; 514 words
  arrived where 1,024 were due). At commit `1f33135` the run passes at
  RTL, also from random initial values with seeds 1 to 7, and sign-off's
  `bench` (21 of 21), `gatesim` (24 of 24, both netlists), `coverage`
  (98.762% lines, 97.817% branches) and `mutants` (30 of 30, 17 of 20
  control) pass (thirty-second run).
- Release 1.6's sign-off under the release bars: a clean checkout of
  `3f72b6a` gave SIGNOFF PASS (30 passed, record 20 of 20) with `make
  signoff SIGNOFF_FLAGS=--release`, every own check and view in the same
  run (thirty-first run), against the record that the twenty-ninth run
  wrote with `--record`; a clean checkout of `1f33135`, whose bench checks
  the LLR buffer after a rise of `enable`, passed the same way on the same
  layout (thirty-second run).
- `track_low_signal` runs with the shared loop on and every check it had
  (alignment, words, trims, decoded symbols, lane 0's phases in the centre
  quarters), with `LOOP_PHASE` compared with the model; the phases are
  compared with the model within twice the trim tolerance, since an early
  or late count that a trim step of open timing decides also moves the
  loop's error. `track_low_signal_loop_off` runs the same lanes with the
  loop off and checks words, trims and phases against the model; words
  beside events that a trim step of open timing, or the trim tolerance,
  puts in either of two slots are shown and not failed. Both pass at RTL
  and at both netlists from every start that sign-off gives (twenty-ninth
  to thirty-second runs), and the pending row is gone.
- The clean-checkout `make signoff SIGNOFF_FLAGS=--release` of releases
  1.3 to 1.5 at commit `58d7d93`: all three rebuilt and passed, with record
  20 of 20 and every own check (twenty-fifth run).
- Release 1.6's LLR buffer path from the counts to `held`, which had
  missed setup by 0.097 ns after sizing and was then closed by clock
  buffers that broke `clk_core`'s skew budget: the counts are now formed
  beside their selects, proved equal to the module before by
  `scripts/equiv_registers.sh` (it fails on a changed count), and the class
  is gone from the failing paths at the first global routes. The ECO stage
  no longer delays register clocks.
- The fold channel's overflow after the route stage's repair: neighbouring
  SRAM pins now share a tie cell, and all three global routings of the
  route stage had no overflow (`runs/route_shared_ties.rst`).
- The slew miss of the twenty-fourth run: the last ECO round repairs the
  nets over a limit to four fifths of it; electrical passed (19 of 19) in
  the twenty-sixth to twenty-eighth runs.
- Clock buffers that the first ECO rounds put beside registers were left
  open (twenty-sixth run); every round now opens the incremental routing
  before its first new cell (twenty-seventh run: routing and lvs pass).
- Release 1.6's four repairs, each with its scenario written from the
  specification and seen to fail on release 1.5's RTL: `hreset_abandon`
  failed in 3 of 80 write placements and 6 of 40 read placements,
  `offset_step` stopped the closes within 0 to 9 repetitions, `skip_pending`
  ended every second request at once and masked every event of the
  skipped lane after its clock returned, and `enable_close` wrote window
  m+1's word for window m. A first form of the deskew repair, which formed
  the held event's time with the correction of the next cycle, was caught
  by `symbol_hist`'s assertion of an event placed in a half at its close in
  `offset_step`, and now uses the correction that the progress compare uses.
  `offset_step` passes on 16 seeds. The bench keeps 12 runs.
- A surviving mutant of the new skip logic (a skip that leaves lane 0's
  toggle flipped) is now caught: `skip_pending` also stops lanes 0 and 3
  together, and fails with that mutant and its snapshot twin applied by
  hand.
- The specification's statements that readers found false or missing:
  the first access after `rst_n` (ERROR at the first two edges, ERROR or
  served at the third), the lane reset's 2 to 3 lane cycles, the trim with
  one running lane, the close 24 to 28 cycles after a window's last slot
  and the word 44 to 48 cycles after it, `I` before `P`, writes of
  `LOOP_CTRL` and the tracking settings near a close, the trim's timing,
  `enable` falling after a close, dead slots after every rise of `enable`,
  every word access crossing to the core, and unlisted bits reading 0.
- ECO 2 (release 1.5): the version field of `ID` and its table of releases
  in the specification, reviewed by one reviewer from the requirements'
  part on the specification and the register map (rows V1 to V4 of
  `doc/design_review.rst`, each fixed in the text); the RTL, model and bench
  change as a patch on ECO 1's copy, whose `ID` checks fail on ECO 1's RTL;
  four spare gates joined in metal, proved equal to the patched RTL by
  sign-off's `equiv`; the 12 changed nets routed on Metal2 and Metal3 with
  every other wire held, so that every layer from Via3 up and the base
  layers are unchanged by sign-off's `frozen` check; the floorplan check
  counting 4 used and 506 free spare gates; the spare table marking the
  used ones (twentieth run).
- ECO 1's untested review rows, in ECO 2's bench: the scenario
  `counter_clear_reset` (run `resets`) sends clearing writes while
  `hresetn` is asserted, alone and with `rst_n` (E1), cuts a clearing write
  by `hresetn` in each of its cycles 0 to 13 and checks the first access
  after the release (E4), and drops 512 LLR words in one cycle from counts 0
  and 512 and around a clear (E5). It also reads during `hresetn` and
  checks that `hrdata` is 0, as the specification now gives (review row
  V3). Every new check was seen to fail on a bad input. None found a fault
  of release 1.4. The reads during `hresetn` came after the twenty-first
  run, which ran the bench without them; sign-off's `bench` (21 of 21
  items), `gatesim` (24 of 24), `coverage` and `mutants` (the same three
  survivors) passed with them.
- ECO 1 (release 1.4): the specification's section on clearing the status
  counters, reviewed by one reviewer from the requirements and that section
  (rows E1 to E8 of `doc/design_review.rst`); the patch of `csr`, the model
  and the testbench, whose scenario `counter_clear` (in the run `regs`)
  failed 47 checks on release 1.3's `csr` and passes on the patched one; a
  hand-written gate patch at the counters' inputs, proved equal to the
  patched RTL by sign-off's `equiv`; every own check on the ECO's final
  database (clock trees and Gray buses at both corners, TopMetal2, scan
  shift through 8 chains, the floorplan check with the spare cells and rail
  feeds, the chain description) and its views, each headed with the ECO's
  name and source commit. Mutants (30 of 30, 17 of 20 control) and
  coverage (98.4% lines, 97.1% branches) pass on the patched design.
- Hold on the LLR RAMs' write data pins: ECO 1 puts a delay cell on each of
  the six endpoints that sign-off's parasitics read under the 0.03 ns margin
  (+0.0004 to +0.0219 ns), which then read +0.101 to +0.124 ns at the fast
  corner (`runs/eco1_first.rst`).
- Specification (`doc/interface.rst`), plan with its derivations
  (`doc/plan.rst`), review table with three reviews (`doc/design_review.rst`)
  and integration notes for the chip team (`doc/integration.rst`).
- RTL of every unit at full size, with the SRAMs, clock gates, clock muxes and
  synchronizers behind wrappers.
- Self-checking testbench with an untimed reference model: 12 runs holding 26
  scenarios, on RTL and on the synthesized and final netlists, test mode on
  `test_clk` among them.
- Constraints for modes `func` and `shift` with the tester's timing in the
  specification, and the flow from synthesis through an ECO stage to GDS,
  the hand-off views (`make views`) and the project's own checks.
- Lane clock trees: each lane's pins in one group and its flops in a cluster
  beside them (`runs/cts_lane_clusters.rst`).
- Closure in both modes at every corner (tenth run): setup through
  pre-route wire estimates set to sign-off's extraction per corner and an
  ECO that only sizes cells, in two rounds; electrical limits through
  strong capture flops, buffers under SRAM pins and ECO upsizing with a
  tenth of margin; `clk_core` skew through buffers ahead of the clock gates;
  the Gray time base through one register for each lane beside its
  synchronizer; clock pin slew through an ECO buffer beside a register on
  an upper tree net. The records of the eighth to tenth runs give each
  cause and figure.
- A `make signoff` from an empty build folder: the twelfth (`e2a06d0`),
  thirteenth (`a589329`), fourteenth (`a9e7054`), fifteenth (`d74894d`) and
  sixteenth (`08805c1`, under `--release`) runs, each SIGNOFF PASS with
  every own check.
- Clock buffer insertion in one procedure (`flow/clock_buffer.tcl`) for the
  clock tree stage's gate balancing and the ECO, in place of two copies
  (fourteenth run).
- Four of the tenth run's seven surviving mutants (15, 16, 21 and 95) are
  caught by the bench scenarios `test_mode` and `window_end`
  (`runs/signoff_thirteenth.rst`).
- Power grid beside the SRAMs: the SRAM grid's halo (8 um) now lies inside
  the rows' cut (10 um), so the rail along each SRAM's edge keeps a via
  stack at every strap; it had been fed from one end over 787 um. The plan
  derives the grid from the current and a 2% budget (`doc/plan.rst`, Power
  grid), and the floorplan check measures every rail's feeds (fifteenth
  run: `VDD` 2.99% to 0.146%).
- Spare cells: 663 in 51 clusters of 13 (gates, multiplexer, buffer,
  inverters, tie cells; no flop), 1.06% of the cells, every cell within
  237 um of a cluster, fixed and `dont_touch`; the floorplan check counts
  and checks them, and `make spare-table` lists them for the integration
  notes (`doc/spare_cells.rst`).
- The bench under random initial values: `rst_n` and `hresetn` start at 1,
  so that reset falls at time 0, and the assertions of `csr`, `ahb_slave`
  and `symbol_hist` wait for their reset. `python3 tb/run_bench.py
  --random-init --seed N regs` passes for seeds 1 to 5; seed 1 failed
  before the assertions' change and seed 3 before the bench's.
- The record `runs/signoff.csv`, written by the fifteenth run, and the
  first `signoff run --release`: the sixteenth run, on release 1.3.
- FIFO depth: the whole bench at depths 8 to 24. 16 is the smallest depth
  that keeps every event; depths 8 to 14 lose events when a lane leads the
  slowest running lane by more than `D - 7` slots, or `D - 8` while that
  lane is idle (`runs/cell_counts.rst`), which the plan now derives.
  Throughput is the same at every depth.

### Open

- Under the release bars sign-off's `drc` did not run the kit's extra rules
  ("this is a release of over 10,000 cells") or a density check, as its
  notes in the thirty-first and thirty-second runs say; the project has
  no check of its own for either.
- The sync loop's bound of 8 cycles from a symbol's last slot to its
  correction is missed (30 to 34 cycles), as the Status section gives; it
  stands in `signoff/pending`.
- `track_low_signal` with the loop on fails at RTL from the random start
  of seed 12 (1 of the 21 starts `+verilator+seed` 1 to 21 tried at RTL;
  sign-off's starts at the netlists pass): one event of lane 0 lands at phase 193, past the centre
  quarters' end at 191, while alignment, words, trims and decoded symbols
  pass. From sign-off's starts lane 0's highest phase is 187 (final
  netlist, seed2). In the same seed's loop-off run lanes 0 and 1 leave
  their quarter slots (about 300/256 slot from the mean), and 5 words
  beside slot edges differ from the model, as that run allows.
- The bench's runs together take about the 40 s that sign-off aims at
  for gatesim and mutants (a note of sign-off's `bench` above it, not a
  failure): 44 s in the thirty-first run at `3f72b6a`, 38.3 s in the
  thirty-second run at `1f33135` and 37.2 s in CI there (sign-off's
  `rtl_simulation_s`, no note). `drift`
  runs `track_low_signal` twice, with the loop on and off, and
  `backpressure` fills the buffer once more after a rise of `enable`
  (96,513 core cycles).
- `LLR_DROPPED` near saturation is not tested: the bench drops 512 words in
  one cycle from counts 0 and 512, and reaching 2^32 - 1 would take about
  8.4 million such drops. A clearing write in exactly the cycle of a 512-word
  drop was not hit either: the specification places the clear anywhere in
  its window, and the bench's nearest clear came 6 core cycles from the
  drop (review row E5).
- The fall of `enable` within 8 cycles after a close, which the
  specification now says may lose that close's step and slip count, is not
  tested. Nor is the `hresetn` abandon at the third `hclk` edge after
  `rst_n` rises, where the specification allows ERROR or service.
- The testbench scenarios repeat the shape of their set-up lines (lane
  periods, generator settings, start), which `duplicates` lists;
  `flow/eco2.mk` repeats the shape of `flow/eco1.mk`, and
  `flow/eco2_splice.py` the shape of a wire walk in `scripts/same_layout.py`.
- The specification gives no delay from an event to its count, so the
  testbench allows 8 core cycles (E8).
- The route stage's repair on global routes still legalizes with the
  detailed placer's full reach, and the flow's own ECO stage (`flow/eco.tcl`)
  still legalizes by itself during hold repair; the global route estimate
  reads setup about 0.6 to 1 ns worse than the routed extraction.
- Mutants that survive within the bars (twenty-seventh to thirty-second
  runs): 101 (a deskew compare whose only effect is a delay within the
  specification's 8-cycle bound), 105 (`hrdata` after a write, which the
  specification leaves open) and 109 (`bus_wdata` taken again while the
  last acknowledge is still high, no effect at a port found). They are the
  twenty-fourth run's 101, 104 and 108, the last two numbered one higher
  after the LLR buffer's change. `runs/signoff_thirteenth.rst` gives the
  reasons for the like survivors of earlier runs.

## Test command

    make ci

It runs `signoff run signoff/carabid_pcr.toml --only
lock,design,bench,mutants,coverage`, the four-state check of the control
outputs with Icarus (and its bad case), and the flow through placement and
scan stitching with its checks: unconstrained endpoints and constraints that
match nothing in both modes, legal macros, whole supply nets, `signoff run
--early` on the placed database, and the floorplan check (outline, pins,
layers, every rail's feeds, the spare cells, scan flops) with its bad cases.
The sign-off items, the four-state check and the flow run side by side, each
step's time in its result. It prints `N passed, N failed`. `.ci/run` calls
it. At commit `1f33135`, from an empty home on 7 cores while a layout ran
on the machine's other 7, it took 14 minutes (4 passed, 0 failed): the
flow 825 s and sign-off's items 597 s beside it.

`make signoff` builds everything from a clean build folder, runs `signoff run
signoff/carabid_pcr.toml`, then each own check on its own (clock trees, Gray
buses at both corners, TopMetal2, scan shift through every chain, the
floorplan check, each check's bad cases) and builds and checks the hand-off
views.

## Required tools

- `signoff`, the sign-off command installed on the machine. Every check of
  function, logic, timing, layout and decks is its own, and only its `SIGNOFF
  PASS` signs the block off.
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
  KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`, with
  OpenROAD-flow-scripts' platform files under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model and a Verilator runner for depth sweeps |
| `tests/` | four-state check, bad inputs for the project's own checks (`tests/cases/`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/` | the project's own checks, reports and generators |
| `signoff/` | sign-off configuration of the release, those of ECOs 1 and 2 (run at commit `58d7d93`), their shared settings, locked limits, pending list |
| `eco/` | ECO 1's and ECO 2's patches of release 1.3's RTL, model and testbench, folded into `rtl/` and `tb/` since; they apply at commit `58d7d93` |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Building

    make synth        # Yosys, build/flow/1_synth.v
    make floorplan    # L-shaped die, SRAMs, pins, scan flops
    make pdn          # Metal5 and TopMetal1 grid
    make place        # port buffers, capture and lane clusters, placement, spare cells, repair
    make scan cts     # chains, clock trees
    make global-route # global route and its repair alone, to judge a change
    make route eco    # detailed routing, then the ECO on the extracted layout
    make layout       # finishing and GDS
    make views        # hand-off views into build/flow/views (needs sign-off's parasitics)
    make signoff      # everything from a clean build, sign-off, own checks, views
                      # (KEEP_BUILD=1 keeps unchanged stages; SIGNOFF_FLAGS=--record
                      # writes runs/signoff.csv; SIGNOFF_FLAGS=--release judges
                      # the release bars)
    make spare-table  # spare cell table of the integration notes, from the layout
    make cell-counts  # cells by unit at FIFO depths 8, 16 and 24
    scripts/equiv_registers.sh COMMIT MODULE
                      # a module against its version at COMMIT, where both
                      # have the same registers (SAT miter of outputs and
                      # next states; needs the git history, not in CI)

`build/` may be a link to a folder elsewhere. Each stage reruns only when the
content of its inputs changes.
