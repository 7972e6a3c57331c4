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
(`runs/signoff_fifteenth.rst`): the fold banks in the southwest, the LLR
RAMs in the east column and the notch in the northwest.

## Status

**SIGNOFF PASS under `--release`** in the sixteenth sign-off run
(`runs/signoff_sixteenth.rst`): `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout of release 1.3, commit `08805c1`, with all 30 checks of
`signoff run signoff/carabid_pcr.toml` passed in modes `func` and `shift` at
every corner, within the frozen outline, the lock and the record (against
`runs/signoff.csv`) among them. Every own check passed at both corners, each
bad case failed its check, and the hand-off views passed their checks. The
pending list `signoff/pending` is empty. The fifteenth run
(`runs/signoff_fifteenth.rst`, commit `d74894d`) wrote that record from an
empty build folder with the same result, and `scripts/same_layout.py` found
the two runs' routed and final databases the same, so the figures below
hold for both.

Against release 1.2 (fourteenth run), release 1.3 changes the power grid beside the
SRAMs, where one rail along each SRAM's edge had lost its via stacks over
the SRAM's width (`VDD` dropped 2.99%, now 0.146%), and adds 663 spare
cells in 51 clusters. The RTL's logic is unchanged; five assertions now wait
for their reset.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Throughput on the LLR link | at least 26.66 Mb/s | 26.668 Mb/s | fifteenth run, bench `workload` |
| Setup, func, slow corner | slack not negative | +0.044 ns | fifteenth run |
| Hold, func and shift, slow and fast | slack not negative | +0.0004 ns worst (fast) | fifteenth run |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.225, 0.225, 0.45 and 1.2 ns; 0.05 ns | constraints, sign-off `sdc` check |
| Skew, every domain | 0.6 ns | `clk_core` 0.392 ns, lanes 0.020 to 0.156 ns, `hclk` 0.014 ns | fifteenth run, own clock-tree check |
| Insertion, `clk_core` | 2.7 ns at slow | 2.249 ns | fifteenth run, own clock-tree check |
| Insertion, lane clocks | 1.2 ns at slow | 0.982 to 1.037 ns | fifteenth run, own clock-tree check |
| Gray bus spread and delay, both corners | 1.5 ns and 6 ns | at most 0.964 ns and 2.125 ns at slow, 0.369 ns and 0.845 ns at fast | fifteenth run, Gray bus report |
| Starting utilization | 53% | 53% at RTL freeze; the present RTL fills the frozen outline to 54.1% at the floorplan | floorplan stage |
| Frozen outline | die area at most 3,586,764 um2 | 3,586,764 um2 (2,396.16 x 1,496.88 um) | fifteenth run, sign-off `goals` |
| Static IR drop | 3% per rail | `VDD` 0.146% (1.75 mV), `VSS` 0.130% (1.55 mV) at 94.9 mW, fed every 100 um | fifteenth run, `scripts/ir_report.py` |
| Rail feeds | no rail fed from its ends alone | widest gap between feeds 75.6 um, longest end 73.9 um | fifteenth run, floorplan check |
| DRC and LVS | no marker | pass | fifteenth run |
| Cells | about 31,000 (62,000 ceiling) | 60,037 synthesized, 55,894 without buffers and ties; 663 spare cells added in the layout | fifteenth run, sign-off `size` check, floorplan check |
| Mutants | 26 of 30, 14 of 20 control | 100% and 85% (30 of 30, 17 of 20) | fifteenth run |
| Coverage | 90% lines and branches | 98.4% and 96.7% | fifteenth run |
| TopMetal2 | nothing of the block | 0 shapes | fifteenth run, own TopMetal2 check |
| Scan shift | every chain | 8 chains pass | fifteenth run, own scan shift simulation |

Figures come from the runs named, each listed in `runs/runs.csv` with a
record in `runs/`. Hold (+0.0004 ns) passes with little margin.

### Release

Release 1.3 is commit `08805c1`: commit `d74894d`, signed off by the
fifteenth run, with that run's record `runs/signoff.csv`. Its release run,
`make signoff THREADS=7 SIGNOFF_FLAGS=--release` from a clean checkout of
`08805c1`, is the sixteenth: SIGNOFF PASS, nothing open. The commit that
carries this README differs from `08805c1` only in run records and
documents, which the flow does not read.
`make views` builds the hand-off views from the final database
(`doc/integration.rst`, Hand-off views). Release 1.2 (commit `11ca740`,
fourteenth run) and 1.1 (commit `e2a06d0`, tenth and twelfth runs) came
before; release 1.0 (commit `cd1faa4`) was not signed off.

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

- Hold passes by +0.0004 ns at the fast corner (fifteenth run), on the
  LLR RAMs' write data pins (macro hold time 0.353 ns). The ECO's second
  round reads the path at +0.0007 ns on its own extraction, under its
  repair margin of 0.03 ns, yet `repair_timing -hold` inserted one buffer
  elsewhere and then reported every endpoint at +0.030 ns or more, so the
  path kept its slack. The same session, with both corners loaded, also
  reads +0.0007 ns before the repair, so the corners do not explain it; the
  round's incremental global routing warned on this group of nets
  (GRT-0304 on `u_llr_buffer.word[28]`), so the repair probably timed them
  on global-route estimates after its own change (not confirmed). A
  scripted repair of the endpoints that the extraction reads under the
  margin (`insert_buffer` with a delay cell) was not tried.
- The ECO's hold repair legalizes the layout by itself (it moved 181 cells
  in the ninth run's first round). Since commit `055f4c0` the stage routes
  their nets again; sign-off's routing and LVS checks confirm each run's
  result.
- Three mutants survive within the bars (thirteenth to fifteenth runs):
  101 (a deskew compare whose only effect is a delay within the
  specification's 8-cycle bound), 103 (`hrdata` between transfers, which
  the specification leaves open) and 107 (no effect at a port found). The
  reasons are in `runs/signoff_thirteenth.rst`.
- The global-route estimate reads the LLR buffer's count-to-held path about
  1 ns worse than its routed extraction (-1.009 ns against +0.044 ns in the
  fifteenth run), so the flow's floor before detailed routing is -1.5 ns.

## Test command

    make ci

It runs `signoff run signoff/carabid_pcr.toml --only
lock,design,bench,mutants,coverage`, the four-state check of the control
outputs with Icarus (and its bad case), and the flow through placement and
scan stitching with its checks: unconstrained endpoints and constraints that
match nothing in both modes, legal macros, whole supply nets, `signoff run
--early` on the placed database, and the floorplan check (outline, pins,
layers, every rail's feeds, the spare cells, scan flops) with its bad cases.
It prints `N passed, N failed`. `.ci/run` calls it.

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
| `signoff/` | sign-off configuration, locked limits, pending list |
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
    make views        # hand-off views into build/flow/views
    make signoff      # everything from a clean build, sign-off, own checks, views
                      # (KEEP_BUILD=1 keeps unchanged stages; SIGNOFF_FLAGS=--record
                      # writes runs/signoff.csv; SIGNOFF_FLAGS=--release judges
                      # the release bars)
    make spare-table  # spare cell table of the integration notes, from the layout
    make cell-counts  # cells by unit at FIFO depths 8, 16 and 24

`build/` may be a link to a folder elsewhere. Each stage reruns only when the
content of its inputs changes.
