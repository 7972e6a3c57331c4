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

The picture is the routed layout of the tenth sign-off run
(`runs/signoff_tenth.rst`), which the twelfth to fourteenth runs repeat
exactly: the fold banks in the southwest, the LLR RAMs in the east column
and the notch in the northwest.

## Status

**SIGNOFF PASS** in the fourteenth sign-off run
(`runs/signoff_fourteenth.rst`, commit `a9e7054`): `make signoff` from an
empty build folder, with all 29 checks of `signoff run
signoff/carabid_pcr.toml` passed in modes `func` and `shift` at every
corner, within the frozen outline, the record check among them (against
`runs/signoff.csv`). Every own check passed at both corners, each bad case
failed its check, and the hand-off views passed their checks. The pending
list `signoff/pending` is empty.

The twelfth (`e2a06d0`, release 1.1) and thirteenth (`a589329`) runs passed
the same way from empty build folders. `scripts/same_layout.py` found the
clock-tree, routed, ECO and final databases of the twelfth and fourteenth
runs the same as each other and as the ninth and tenth runs', so every
timing, clock, power and layout figure below holds for all of them. The thirteenth run added bench
scenarios, and the fourteenth a flow procedure that changes no layout.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Throughput on the LLR link | at least 26.66 Mb/s | 26.668 Mb/s | fourteenth run, bench `workload` |
| Setup, func, slow corner | slack not negative | +0.112 ns | fourteenth run |
| Hold, func and shift, slow and fast | slack not negative | +0.002 ns worst (fast) | fourteenth run |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.225, 0.225, 0.45 and 1.2 ns; 0.05 ns | constraints, sign-off `sdc` check |
| Skew, every domain | 0.6 ns | `clk_core` 0.429 ns, lanes 0.018 to 0.139 ns, `hclk` 0.015 ns | fourteenth run, own clock-tree check |
| Insertion, `clk_core` | 2.7 ns at slow | 2.369 ns | fourteenth run, own clock-tree check |
| Insertion, lane clocks | 1.2 ns at slow | 0.975 to 1.064 ns | fourteenth run, own clock-tree check |
| Gray bus spread and delay, both corners | 1.5 ns and 6 ns | at most 1.057 ns and 2.144 ns at slow, 0.405 ns and 0.849 ns at fast | fourteenth run, Gray bus report |
| Starting utilization | 53% | 53% at RTL freeze; the present RTL fills the frozen outline to 54.1% at the floorplan | floorplan stage |
| Frozen outline | die area at most 3,586,764 um2 | 3,586,764 um2 (2,396.16 x 1,496.88 um) | fourteenth run, sign-off `goals` |
| Static IR drop | 3% per rail | 2.99% (35.8 mV) at 95.0 mW, fed every 100 um | fourteenth run |
| DRC and LVS | no marker | pass | fourteenth run |
| Cells | about 31,000 (62,000 ceiling) | 60,037 synthesized, 55,894 without buffers and ties | fourteenth run, sign-off `size` check |
| Mutants | 26 of 30, 14 of 20 control | 100% and 85% (30 of 30, 17 of 20) | fourteenth run |
| Coverage | 90% lines and branches | 98.4% and 96.7% | fourteenth run |
| TopMetal2 | nothing of the block | 0 shapes | fourteenth run, own TopMetal2 check |
| Scan shift | every chain | 8 chains pass | fourteenth run, own scan shift simulation |

Figures come from the runs named, each listed in `runs/runs.csv` with a
record in `runs/`. Hold (+0.002 ns) and the IR drop (2.99% against 3%) pass
with little margin.

### Release

Release 1.0 (commit `cd1faa4`) was not signed off; its release run was the
seventh. Release 1.1 is commit `e2a06d0`, signed off by the tenth run on a
reused build folder and again by the twelfth from an empty one. The commit
that carries this README is release 1.2, whose sign-off run is the
fourteenth (commit `a9e7054`); it differs from that commit only in the run
records and the documents, which the flow does not read. `make views`
builds the hand-off views from the final database (`doc/integration.rst`,
Hand-off views). `signoff run --release` has not been run.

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

The bench, coverage and mutants pass after them (fourteenth run).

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
  thirteenth (`a589329`) and fourteenth (`a9e7054`) runs, each SIGNOFF PASS
  with every own check.
- Clock buffer insertion in one procedure (`flow/clock_buffer.tcl`) for the
  clock tree stage's gate balancing and the ECO, in place of two copies
  (fourteenth run).
- Four of the tenth run's seven surviving mutants (15, 16, 21 and 95) are
  caught by the bench scenarios `test_mode` and `window_end`
  (`runs/signoff_thirteenth.rst`).
- FIFO depth: the whole bench at depths 8 to 24. 16 is the smallest depth
  that keeps every event; depths 8 to 14 lose events when a lane leads the
  slowest running lane by more than `D - 7` slots (`runs/cell_counts.rst`),
  which the plan now derives. Throughput is the same at every depth.

### Open

- The ECO's hold repair legalizes the layout by itself (it moved 181 cells
  in the ninth run's first round). Since commit `055f4c0` the stage routes
  their nets again; sign-off's routing and LVS checks confirm each run's
  result.
- Three mutants survive within the bars (thirteenth and fourteenth runs):
  101 (a deskew compare whose only effect is a delay within the
  specification's 8-cycle bound), 103 (`hrdata` between transfers, which
  the specification leaves open) and 107 (no effect at a port found). The
  reasons are in `runs/signoff_thirteenth.rst`.
- With Verilator's random initial values (`+verilator+rand+reset+2`, seed
  3), which sign-off does not use for the RTL runs, every bench run stops
  at 4 ns on the assertion `fold_read_ends_p` in `rtl/csr.sv` before reset
  has acted: the bench's `rst_n` may start at 0 without an edge.

## Test command

    make ci

It runs `signoff run signoff/carabid_pcr.toml --only
lock,design,bench,mutants,coverage`, the four-state check of the control
outputs with Icarus (and its bad case), and the flow through placement and
scan stitching with its checks: unconstrained endpoints and constraints that
match nothing in both modes, legal macros, whole supply nets, `signoff run
--early` on the placed database, and the floorplan check with its bad cases.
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
    make place        # port buffers, capture and lane clusters, placement, repair
    make scan cts     # chains, clock trees
    make global-route # global route and its repair alone, to judge a change
    make route eco    # detailed routing, then the ECO on the extracted layout
    make layout       # finishing and GDS
    make views        # hand-off views into build/flow/views
    make signoff      # everything from a clean build, sign-off, own checks, views
                      # (KEEP_BUILD=1 keeps unchanged stages; SIGNOFF_FLAGS=--record
                      # writes runs/signoff.csv)
    make cell-counts  # cells by unit at FIFO depths 8, 16 and 24

`build/` may be a link to a folder elsewhere. Each stage reruns only when the
content of its inputs changes.
