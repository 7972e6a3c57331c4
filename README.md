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

The picture is the routed layout of the fifteenth sign-off run
(`runs/signoff_fifteenth.rst`), release 1.3: the fold banks in the
southwest, the LLR RAMs in the east column and the notch in the northwest.
Release 1.4 adds ECO 1's 198 cells to it in free sites, and release 1.5
changes the wires of 12 nets on Metal2 and Metal3, with their vias.

## Status

**Release 1.5** is release 1.4's base layers with ECO 2's metal. ECO 2 gives
the version field of `ID` the value 2 (0x5043_5202), so that software can
tell a part that clears the status counters (`doc/interface.rst`, Version
field of ID). It is a metal-only change made the way a part changes once its
base masks exist: `flow/eco2_patch.tcl` joins four of release 1.3's spare
gates to the read data path, `flow/eco2_route.tcl` routes the 12 changed
nets alone on Metal2 and Metal3 with every other wire held, and
`flow/eco2_splice.py` copies the routes into the database. Its RTL and
testbench change is `eco/eco2_id_version.patch`, applied to ECO 1's
patched copy, and its configuration `signoff/carabid_pcr_eco2.toml` holds
the locked limits, ECO 1's layout as the start, its base layers and every
layer from Via3 up. A re-spin needs new Metal1, Via1, Metal2, Via2 and
Metal3 masks only.

**Release 1.4** is release 1.3's layout with ECO 1, which lets software
clear `LLR_DROPPED`, `FOLD_DROPPED` and each lane's `LANE_LATE` by a write
(`doc/interface.rst`, Clearing the status counters), placed in free sites
(`flow/eco1_patch.tcl`, `eco/eco1_clear_counters.patch`,
`signoff/carabid_pcr_eco1.toml`). `make signoff` rebuilds release 1.3's
layout, signs it off as `carabid_pcr`, builds ECO 1 on it and signs that off
as `carabid_pcr_eco1`, then builds ECO 2 on ECO 1 and signs that off as
`carabid_pcr_eco2`.

**ECO 2 is signed off (SIGNOFF PASS) with `--record` in the twentieth run**
(`runs/signoff_twentieth.rst`): on ECO 1's layout of the working build, the
same database as the nineteenth run's by `scripts/same_layout.py`, 30 checks
passed and `frozen` found 0 changes in 15 of 15 items (ports, pins, pin
order, outline, clock tree, placement, base layers, and the eight layers
from Via3 to TopMetal2), with 0 cells added, removed, resized or moved and
12 nets rerouted.

**All three configurations passed under `--release`** in the twenty-first
run (`runs/signoff_twentyfirst.rst`): `make signoff KEEP_BUILD=1
SIGNOFF_FLAGS=--release` from a clone of commit `cdb7a33` on the working
build, with every stage up to date, so that no layout was rebuilt. Release
1.3's and ECO 1's final databases there are the nineteenth run's, and ECO
2's the twentieth's, by `scripts/same_layout.py`. It gave SIGNOFF PASS for
`carabid_pcr` (30 checks), `carabid_pcr_eco1` (31) and `carabid_pcr_eco2`
(31), each with record 20 of 20, and every own check, bad case and view
passed on all three final databases. The pending list `signoff/pending` is
empty. A `make signoff` from a clean checkout, which rebuilds every layout,
has not been run for release 1.5 (Open, below).

**Release 1.4 is signed off under `--release`** in the nineteenth sign-off
run (`runs/signoff_nineteenth.rst`): `make signoff THREADS=7 CPUS=0-6
ECO1_CPUS=7-13 SIGNOFF_FLAGS=--release` from a clean checkout of commit
`c134fec` rebuilt release 1.3's layout and signed it off (30 checks, record
20 of 20), then built ECO 1 on it and signed that off (31 checks, record 20
of 20, `frozen` 6 of 6). Every own check passed on both final databases.

| Configuration | Layout | Verdict | Run, commit |
|---|---|---|---|
| `carabid_pcr` | release 1.3, `build/flow/6_final` | SIGNOFF PASS under `--release`, record 20 of 20 | nineteenth run, `c134fec`; twenty-first run, `cdb7a33`, layout not rebuilt |
| `carabid_pcr_eco1` | release 1.4, `build/eco1/eco1_final` | SIGNOFF PASS under `--release`, record 20 of 20 | nineteenth run, `c134fec`; its record from the eighteenth run (`44074f7`); twenty-first run, `cdb7a33`, layout not rebuilt |
| `carabid_pcr_eco2` | release 1.5, `build/eco2/eco2_final` | SIGNOFF PASS under `--release`, record 20 of 20 | twenty-first run, `cdb7a33`, layout not rebuilt; its record from the twentieth run (`096fdd9`) |

ECO 1 places its cells in free sites and moves none: sign-off's `frozen`
check counted 185 cells added (179 of the patch and 6 delay cells on the
LLR RAMs' write data pins, which lift hold there from +0.0004 ns to at
least +0.101 ns at the fast corner), 0 removed, resized or moved, and 466
nets rerouted. 13 antenna diodes of the new routes, which sign-off leaves
out of its count as it does fill, come on top (`doc/plan.rst`, ECO 1).

ECO 2 adds no cell, fill included, and no antenna diode. It uses
`spare_14_12` (an AND-OR with `B1` on its tie-low, as the AND of the
global page and word 0, 19 um from their decode), and `spare_4_12`,
`spare_4_2` and `spare_4_5` (the new values of read data bits 1 and 0,
52 to 113 um from the gates that they join), and leaves 506 spare gates
free. On sign-off's parasitics, setup into `bus_rdata[1]` went from +0.903
to +0.471 ns and into `bus_rdata[0]` from +1.194 to +0.941 ns at the slow
corner, and hold there is unchanged; the design's worst setup (+0.044 ns)
and hold (+0.031 ns) are unchanged (`doc/plan.rst`, ECO 2;
`runs/signoff_twentyfirst.rst`).

| Target (specification) | Bound | Release 1.3 | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|---|---|
| Throughput on the LLR link | at least 26.66 Mb/s | 26.668 Mb/s | 26.668 Mb/s | 26.668 Mb/s | seventeenth and eighteenth runs, bench `workload` |
| Setup, func, slow corner | slack not negative | +0.044 ns | +0.044 ns | +0.044 ns | seventeenth and eighteenth runs |
| Hold, func and shift, slow and fast | slack not negative | +0.0004 ns worst (fast) | +0.031 ns worst (fast) | +0.031 ns worst (fast) | seventeenth and eighteenth runs |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.225, 0.225, 0.45 and 1.2 ns; 0.05 ns | the same | the same | constraints, sign-off `sdc` check |
| Skew, every domain | 0.6 ns | `clk_core` 0.392 ns, lanes 0.020 to 0.156 ns, `hclk` 0.014 ns | `clk_core` 0.395 ns, the others the same | the same as release 1.4 | own clock-tree check |
| Insertion, `clk_core` | 2.7 ns at slow | 2.249 ns | 2.252 ns | 2.252 ns | own clock-tree check |
| Insertion, lane clocks | 1.2 ns at slow | 0.982 to 1.037 ns | the same | the same | own clock-tree check |
| Gray bus spread and delay, both corners | 1.5 ns and 6 ns | at most 0.964 ns and 2.125 ns at slow, 0.369 ns and 0.845 ns at fast | the same | the same | Gray bus report |
| Starting utilization | 53% | 53% at RTL freeze; the present RTL fills the frozen outline to 54.1% at the floorplan | unchanged (62.1% once finished, fill left out) | unchanged | floorplan stage, floorplan check |
| Frozen outline | die area at most 3,586,764 um2 | 3,586,764 um2 (2,396.16 x 1,496.88 um) | the same, kept by `[frozen]` | the same, kept by `[frozen]` | sign-off `goals`, `frozen` |
| Static IR drop | 3% per rail | `VDD` 0.146% (1.75 mV), `VSS` 0.130% (1.55 mV) at 94.9 mW | the same | the same (94.9 mW) | `scripts/ir_report.py` |
| Rail feeds | no rail fed from its ends alone | widest gap between feeds 75.6 um, longest end 73.9 um | the same | the same | floorplan check |
| DRC and LVS | no marker | pass | pass | pass | sign-off |
| Cells | about 31,000 (62,000 ceiling) | 60,037 synthesized, 55,894 without buffers and ties; 663 spare cells added in the layout | 60,251 synthesized from the patched RTL; 198 cells added by the ECO | 60,236 synthesized; no cell added, 4 spare gates used | sign-off `size` check, `[frozen]` figures |
| Mutants | 26 of 30, 14 of 20 control | 100% and 85% (30 of 30, 17 of 20) | 100% and 85% | 100% and 85% | sign-off `mutants` |
| Coverage | 90% lines and branches | 98.4% and 96.7% | 98.4% and 97.1% | 98.4% and 97.1% | sign-off `coverage` |
| TopMetal2 | nothing of the block | 0 shapes | 0 shapes | 0 shapes | own TopMetal2 check |
| Scan shift | every chain | 8 chains pass | 8 chains pass | 8 chains pass | own scan shift simulation |

Release 1.3's figures are the seventeenth and nineteenth runs', which equal
the fifteenth run's record; release 1.4's are the eighteenth and nineteenth
runs', on one database, with the ECO's own checks; release 1.5's are the
twentieth and twenty-first runs' (sign-off figures of the twentieth, own
checks of the twenty-first). Each run is listed in `runs/runs.csv` with a
record in `runs/`.

### Release

Release 1.5 (ECO 2) is prepared at commit `cdb7a33`; its sign-off from a
clean checkout together with releases 1.3 and 1.4 has not been run (Open,
below). Its RTL, flow scripts and constraints are release 1.4's, and
everything that rebuilds releases 1.3 and 1.4 is kept as released; the
change adds ECO 2's patch, scripts and configuration, the make targets that
run them, and the own checks' count of used spares.

Release 1.4 is commit `c134fec`, signed off under `--release` by the
nineteenth run; the commits after it add only run records and documents.
Release 1.3 is commit `08805c1` (fifteenth
and sixteenth runs), whose RTL and constraints release 1.4 keeps. Its flow
scripts differ from release 1.3's only in a comment (the header of
`flow/spare_cells.tcl`) and in the make targets that name the final
database and run the ECO; the rest of the change is the ECO's patch, its
own scripts and configuration, sign-off settings shared by both
configurations, and the own checks. The nineteenth run shows that the
released database is rebuilt unchanged. `make views` builds the hand-off views of
both layouts (`doc/integration.rst`, Hand-off views and ECO 1). Release 1.2
(commit `11ca740`, fourteenth run) and 1.1 (commit `e2a06d0`, tenth and
twelfth runs) came before; release 1.0 (commit `cd1faa4`) was not signed
off.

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
  run: 1.698 to 1.765 ns of spread from one shared register).

The bench, coverage and mutants pass after them (fifteenth run).

### Closed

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
- Self-checking testbench with an untimed reference model: 12 runs holding 19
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
  slowest running lane by more than `D - 7` slots (`runs/cell_counts.rst`),
  which the plan now derives. Throughput is the same at every depth.

### Open

- The sign-off of all three configurations by one `make signoff
  SIGNOFF_FLAGS=--release` from a clean checkout has not been run. The
  twenty-first run signed all three off on the working build without
  rebuilding a layout; the clean run takes about 3.5 hours.
- `LLR_DROPPED` near saturation is not tested: the bench drops 512 words in
  one cycle from counts 0 and 512, and reaching 2^32 - 1 would take about
  8.4 million such drops. A clearing write in exactly the cycle of a 512-word
  drop was not hit either: the specification places the clear anywhere in
  its window, and the bench's nearest clear came 6 core cycles from the
  drop (review row E5).
- CI from an empty home on an idle machine took 19.7 minutes (8 cores,
  commit `cdb7a33`), just under the 20-minute aim. The flow through
  placement alone took 19.7 of them, so running the configurations' items
  beside it leaves no more to gain there.
- `flow/eco2.mk` repeats the shape of `flow/eco1.mk`'s check, view and
  sign-off targets, and `flow/eco2_splice.py` the shape of a wire walk in
  `scripts/same_layout.py`; ECO 1's files stay as released.
- Release 1.3's layout was rebuilt in the seventeenth and nineteenth runs
  with the same database and the fifteenth run's figures and counts, but it
  could not be compared with the fifteenth or sixteenth run's database,
  whose build folders were not kept (`runs/signoff_seventeenth.rst` gives
  digests for later runs).
- The specification gives no delay from an event to its count, so the
  testbench allows 8 core cycles (E8). None of sign-off's sampled mutants
  fell in ECO 1's new lines of `csr`; a `csr` whose clear wins over the
  clearing cycle's increment was tried by hand and failed the patch's
  assertions.
- Release 1.3's own ECO stage (`flow/eco.tcl`, frozen with the release)
  still legalizes the layout by itself during hold repair, and its global
  route estimate still reads the LLR buffer's count-to-held path about 1 ns
  worse than the routed extraction. ECO 1 places around locked start cells
  and judges timing on extracted parasitics only.
- `flow/eco1_steps.tcl` repeats 16 lines of the released `flow/eco.tcl`
  (rerouting and antenna rounds), which stays as it is with the release.
- Three mutants survive within the bars (thirteenth to twentieth runs):
  101 (a deskew compare whose only effect is a delay within the
  specification's 8-cycle bound), 103 (`hrdata` between transfers, which
  the specification leaves open) and 107 (no effect at a port found). The
  reasons are in `runs/signoff_thirteenth.rst`.

## Test command

    make ci

It runs `signoff run signoff/carabid_pcr.toml --only
lock,design,bench,mutants,coverage`, the four-state check of the control
outputs with Icarus (and its bad case), and the flow through placement and
scan stitching with its checks: unconstrained endpoints and constraints that
match nothing in both modes, legal macros, whole supply nets, `signoff run
--early` on the placed database, and the floorplan check (outline, pins,
layers, every rail's feeds, the spare cells, scan flops) with its bad cases.
It also builds ECO 1's and ECO 2's patched sources (`make eco1-source`,
`make eco2-source`) and runs `signoff run --only lock,design,bench` with
each ECO's configuration. The configurations' items, the four-state check
and the flow run side by side, each step's time in its result. It prints
`N passed, N failed`. `.ci/run` calls it. From an empty home on an
otherwise idle machine, on 8 cores, it took 19 minutes 45 seconds at commit
`cdb7a33`: the flow 1,184 s, the release's items 558 s, ECO 1's 167 s and
ECO 2's 204 s beside it, the four-state check 3 s. Later commits changed
only the wording of its progress lines.

`make signoff` builds everything from a clean build folder, runs `signoff run
signoff/carabid_pcr.toml`, then each own check on its own (clock trees, Gray
buses at both corners, TopMetal2, scan shift through every chain, the
floorplan check, each check's bad cases) and builds and checks the hand-off
views. Once sign-off has extracted the released layout, it builds ECO 1 on
it beside that work (`make signoff-eco1`), runs `signoff run
signoff/carabid_pcr_eco1.toml`, the same own checks on the ECO's final
database, the hold report of the delayed endpoints, and the ECO's views.
Once ECO 1's sign-off has extracted ECO 1's layout, it builds ECO 2 on it
(`make signoff-eco2`), runs `signoff run signoff/carabid_pcr_eco2.toml`, the
own checks on ECO 2's final database, the timing of the changed read paths
before and after, and ECO 2's views.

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
| `signoff/` | sign-off configurations of the release and of ECOs 1 and 2, their shared settings, locked limits, pending list |
| `eco/` | ECO 1's and ECO 2's patches of the RTL, model and testbench |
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
    make views        # hand-off views into build/flow/views, and ECO 1's and ECO 2's
                      # into build/eco1/views and build/eco2/views (needs sign-off's
                      # parasitics of the release and of ECO 1)
    make eco1-source  # ECO 1's patched sources in build/eco1/source
    make eco1-layout  # ECO 1 on the released database, to GDS in build/eco1
    make signoff-eco1 # ECO 1 from the released layout: build, sign-off, own checks, views
    make eco2-source  # ECO 2's patched sources in build/eco2/source
    make eco2-layout  # ECO 2 in metal on ECO 1's database, to GDS in build/eco2
    make signoff-eco2 # ECO 2 from ECO 1's layout: build, sign-off, own checks, views
    make signoff      # everything from a clean build, sign-off, own checks, views
                      # (KEEP_BUILD=1 keeps unchanged stages; SIGNOFF_FLAGS=--record
                      # writes runs/signoff.csv; SIGNOFF_FLAGS=--release judges
                      # the release bars)
    make spare-table  # spare cell table of the integration notes, from the layout
                      # and ECO 2's
    make cell-counts  # cells by unit at FIFO depths 8, 16 and 24

`build/` may be a link to a folder elsewhere. Each stage reruns only when the
content of its inputs changes.
