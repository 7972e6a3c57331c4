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

The picture is the routed layout of the seventh full sign-off run
(`runs/signoff_seventh.rst`): the fold banks in the southwest, the LLR RAMs in
the east column and the notch in the northwest.

## Status

The block is **not signed off**. `make signoff` has run eight times from a
clean checkout. The eighth run (`runs/signoff_eighth.rst`, commit
`cbc0567`) passed every own check at both corners (`clk_core` skew 0.465 ns,
Gray time base spread 0.394 to 1.049 ns at slow) and slew, and failed setup
by 0.461 ns on 46 endpoints and one driver at 600.1 fF against 600 fF; its
causes and the fixes are in that record. The table below still gives the
seventh run's figures. The seventh run (`runs/signoff_seventh.rst`, commit
`53e6244`) holds the frozen outline and passed 26 checks, DRC, LVS, the
outline goal, crossings, equivalence, gate-level simulation, mutants, clock
slew and IR drop among them, and hold in both modes at every corner. It
failed setup by 0.080 ns on 2 endpoints and the electrical limits on 9 pins,
with the record open, and the own checks found `clk_core`'s skew 0.020 ns
over its bound and the Gray time base's spread over its bound at the slow
corner. Every miss stands in `signoff/pending` with its figure.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Throughput on the LLR link | at least 26.66 Mb/s | 26.668 Mb/s | seventh run, bench `workload` |
| Setup, func, slow corner | slack not negative | -0.080 ns (2 endpoints, FIFO head register into the deskew adder) | seventh run |
| Hold, func and shift, slow and fast | slack not negative | +0.031 ns worst | seventh run |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.225, 0.225, 0.45 and 1.2 ns; 0.05 ns | constraints, sign-off `sdc` check |
| Skew, every domain | 0.6 ns | `clk_core` 0.620 ns (miss), lanes 0.020 to 0.151 ns, `hclk` 0.114 ns | seventh run, own clock-tree check |
| Insertion, `clk_core` | 2.7 ns at slow | 2.356 ns | seventh run, own clock-tree check |
| Insertion, lane clocks | 1.2 ns at slow | 1.015 to 1.059 ns | seventh run, own clock-tree check |
| Gray bus spread and delay, both corners | 1.5 ns and 6 ns | FIFO pointers 0.411 to 1.164 ns and at most 2.160 ns at slow; time base 1.698 to 1.765 ns at slow (miss); all pass at fast (0.597 and 0.857 ns) | seventh run, Gray bus report (`runs/gray_buses_seventh.rst`) |
| Starting utilization | 53% | 53% at RTL freeze; the present RTL fills the frozen outline to 54.1% at the floorplan | floorplan stage |
| Frozen outline | die area at most 3,586,764 um2 | 3,586,764 um2 (2,396.16 x 1,496.88 um) | seventh run, sign-off `goals` |
| Static IR drop | 3% per rail | 2.23% (26.8 mV) at 94.0 mW, fed every 100 um | seventh run |
| DRC and LVS | no marker | pass | seventh run |
| Cells | about 31,000 (62,000 ceiling) | 59,997 synthesized, 55,859 without buffers and ties | seventh run, sign-off `size` check |
| Mutants | 26 of 30, 14 of 20 control | 90% and 80% | seventh run |
| Coverage | 90% lines and branches | 97.7% and 94.9% | seventh run |
| TopMetal2 | nothing of the block | 0 shapes | seventh run, own TopMetal2 check |
| Scan shift | every chain | 8 chains pass | seventh run, own scan shift simulation |

Figures come from the runs named, each listed in `runs/runs.csv` with a
record in `runs/`.

### Release

Release 1.0 is the commit that carries this README. The block is **not
signed off**. Its release run is the seventh full run, from commit
`53e6244`; the release commit differs from it only in the run records,
documents and the pending list, none of which the flow reads. `make views`
builds the hand-off views from the final database (`doc/integration.rst`,
Hand-off views).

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

The bench, coverage and mutants pass after them (seventh run).

### Closed

- Specification (`doc/interface.rst`), plan with its derivations
  (`doc/plan.rst`), review table with three reviews (`doc/design_review.rst`)
  and integration notes for the chip team (`doc/integration.rst`).
- RTL of every unit at full size, with the SRAMs, clock gates, clock muxes and
  synchronizers behind wrappers.
- Self-checking testbench with an untimed reference model: 12 runs holding 17
  scenarios, on RTL and on the synthesized and final netlists.
- Constraints for modes `func` and `shift` with the tester's timing in the
  specification, and the flow from synthesis through an ECO stage to GDS,
  the hand-off views (`make views`) and the project's own checks.
- Lane clock trees: each lane's pins in one group and its flops in a cluster
  beside them (`runs/cts_lane_clusters.rst`).
- FIFO depth: the whole bench at depths 8 to 24. 16 is the smallest depth
  that keeps every event; depths 8 to 14 lose events when a lane leads the
  slowest running lane by more than `D - 7` slots (`runs/cell_counts.rst`),
  which the plan now derives. Throughput is the same at every depth.

### Open

- Setup at the slow corner: -0.080 ns on 2 endpoints, from the FIFO head
  register into the deskew stage's adder (seventh run). The earlier misses
  on this path were -0.121 ns (fifth) and -0.083 ns (sixth).
- Electrical limits: 7 LLR RAM capture registers drive 301 to 322 fF against
  300 fF, and 2 fold bank data pins see up to 0.83 ns of slew behind their
  hold delay cells (seventh run).
- `clk_core` skew: 0.620 ns against 0.6 ns at the slow corner (seventh run;
  0.825 ns in the fifth).
- Gray time base spread at the slow corner: 1.698 to 1.765 ns against
  1.5 ns on the four time base buses (seventh run; 1.348 ns in the fifth).
  Its bits leave one register for all four lanes, and the flow does not yet
  hold their wires together.
- Record: no `runs/signoff.csv` yet; sign-off records its figures with
  `--record` once a whole run passes, so no run can pass before that.

Surviving mutants, within the bars, are listed with their reasons in the
sign-off record of the run named above.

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
    make cell-counts  # cells by unit at FIFO depths 8, 16 and 24

`build/` may be a link to a folder elsewhere. Each stage reruns only when the
content of its inputs changes.
