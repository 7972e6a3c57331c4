run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_first_rtl,detailed placement,-0.706,-11.25,-0.32,n/a,n/a,1550080,"first real RTL (57423 cells); repair_design only; crossing FIFO to deskew worst; clk_core -0.444"
place_repair_timing,detailed placement,-0.283,-2.517,-0.300,n/a,n/a,1550212,"repair_timing after repair_design; layer adjustments left to routing; clk_core -0.246"
place_scan_enables,detailed placement,-0.124,-0.722,-0.334,n/a,n/a,1542186,"RTL of 56684 cells; scan enables on scan_en; clk_core -0.124, crossings -0.047"
place_scan_enables,global route (trial),,,,0,n/a,1542186,"exploratory global_route on the placed database, no clock tree; 0 overflow after 8 extra iterations; 3723868 um"
scan_stitch_first,scan stitching,,,,n/a,n/a,,"8 chains of 965 to 966 flops, 5 lockup latches, 1471 scan enable and port buffers; scan shift fails 3 chains through lane_reset in test mode (RTL)"
cts_tree_settings,clock tree,-0.636,-3.646,0.050,n/a,n/a,1670952,"buffers 300 um apart; slow insertion clk_core 2.39 ns, lanes 1.26 to 1.47 ns over 1.2 (lane domains spread over the die)"
cts_repair_sequence,clock tree,-0.400,-0.891,0.050,n/a,n/a,1660016,"setup repair without rebuffering; 311 hold buffers"
route_global_repair,global route,-0.799,-79.944,0.001,0,n/a,,"repair on global routes then full reroute (incremental stopped on GRT-0229); before -0.886/-185.3, hold -0.255"
place_rtl_update,detailed placement,-0.188,-0.440,-0.355,n/a,n/a,1547277,"RTL of 56968 cells (60203 placed); llr_ready to u_llr_buffer.held through 12 chained rebuffer cells"
place_buffer_chains,detailed placement,-0.135,-0.216,-0.355,n/a,n/a,1547190,"chained rebuffer cells removed, repair_timing run again; lanes +1.083, crossings -0.041"
place_lane_regions,detailed placement,-0.123,-1.350,-0.345,n/a,n/a,970657,"lane regions added; later found to hold nothing (no group); differences came from the RTL; lane insertion 1.27 to 1.34 ns at slow"
route_offgrid_pins,detailed route,,,,0,n/a,,"DRT-0416 on 212 off-grid port shapes (floorplan), rounded to the grid in a scratch step; DRT-0509 on deprecated layer options"
route_detailed_first,detailed route,-0.831,-26.121,0.006,0,0,1664800,"sign-off timing on extracted parasitics (own nominal STA -0.537); 1 antenna net (lane_data0[30]); shift hold -1.817 and rst_n to irq -5.476 from shift.sdc; tie nets slew 52 ns"
eco_first,timing ECO,-0.495,-8.468,0.030,0,0,1665000,"sign-off on the ECO layout: 79 func setup endpoints left (deskew slot hit, llr_ready); unbuffer move crashed the resizer and is left out; lanes 0 and 3 insertion 1.243 and 1.230 ns"
route_second_rtl,detailed route,-1.271,-37.77,-0.012,0,0,1684108,"second RTL through make route; antennas clean after 2 rounds; tie repair took slew misses from 3193 to 78 pins; GRT repair then full reroute does not converge (-0.867 to -0.978)"
signoff_first,make signoff (GDS),-0.660,-12.28,-0.038,0,0,1108562,"first clean-checkout run, 71 min on 6 threads: 22 checks pass (drc, lvs, equiv, rtl, gatesim, power, ir 0.44%); slack, electrical, sdc, constrained, structure, crossings, record fail; shift hold -1.904; lanes 1.25-1.30 ns"
place_capture_registers,detailed placement,-0.048,-0.215,-0.317,n/a,n/a,973395,"192 SRAM capture registers fixed under their read pins before global placement: no pin over 64 fF at global route (sign-off before: 103); lane regions found ignored by the placers, and a group makes global placement diverge (GPL-0307); the tree builder moves each lane mux to its sinks"
cts_repair_modes,clock tree,-0.059,-0.083,0.050,n/a,n/a,1699391,"repair on flow/repair.sdc (func and shift, mode pins free; lockup and scan_out exceptions); each mode alone: shift hold endpoints 370/416 to 0/1, func fast hold 12 to 0; 229 hold buffers with 0.3 ns setup margin; hclk root 16 loads split; lanes 1.24-1.43 ns slow"
route_global_modes,global route,-0.585,-42.84,-0.025,0,n/a,n/a,"make global-route on the cts_repair_modes tree, repair on flow/repair.sdc with slew and cap margins and 0.1 ns hold margin, judged one mode at a time: shift hold -0.062 (2 endpoints, fast), func hold -0.025 (3); 2 slew and 3 cap pins left after the second full routing; detailed routing not run"
signoff_second,make signoff (GDS),-0.621,-20.24,-0.096,0,0,1109003,"commit dfbd51f from a clean clone, 73 min on 6 threads: 25 checks pass (drc, lvs, ir 0.71% at the chip feed points); crossings (scan_out in func) and slack fail; shift hold -0.600; lanes 1.09-1.29 ns"
route_global_third,global route,-0.719,-74.37,0.027,0,n/a,n/a,"the third run's clock tree (4a50d5e) through global route: before repair -0.887/-155.8; ripple-carry fold increment and LLR difference; path delay -0.422"
cts_lane_clusters,clock tree,-0.089,-2.082,0.050,n/a,n/a,n/a,"lane pins grouped and each lane's 745 flops fixed as a cluster at its pins: lane insertion 0.97-0.98 ns at slow (third run 1.21-1.42)"
route_global_synthesis,global route,-0.385,-1.861,0.136,0,n/a,n/a,"Kogge-Stone in both synth calls and Booth multipliers, with the lane clusters, FIFO head register and LLR compare: before repair -0.470/-14.8; worst left the fold write data behind 3 hold cells"
signoff_third,make signoff (GDS),-1.071,-54.44,-0.013,0,0,1109003,"commit 4a50d5e from a clean clone: 17 checks pass (drc, lvs, goals, mutants); the CTS split named a buffer and its net alike, so rtl, equiv, crossings, gatesim, power, ir, parasitics could not read the netlist; shift output hold -1.528 (77, min output delay sign); clock slew 181.8 ps; recovery passes"
signoff_fourth,make signoff (global route),-0.857,-21.02,-0.336,0,n/a,n/a,"commit fd81e14: stopped in repair_design at global route (GRT-0232, incremental routes in a crowded spot); fold increment a ripple chain across the SRAM channel (-1.23 ns)"
signoff_fifth,make signoff (GDS),-0.121,-0.199,0.039,0,0,1171765,"commit 8d18bab, 115 min on 6 threads: 25 checks pass (drc, lvs, crossings, equiv, gatesim, rtl, mutants, clocks, power, ir 1.74%); setup -0.121 (4, FIFO head through a hold cell), electrical (LLR RAM address slew 2.2 ns, caps, test_clk port), outline goal (die grew to 2420.64 x 1512.00); lanes 0.98-1.06 ns, clk_core skew 0.825"
signoff_sixth,make signoff (GDS),-0.083,-0.094,-0.689,0,0,n/a,"commit 7386aef/7a0182a, frozen outline: setup -0.083 (2); shift hold -0.689 (283) after the repair constraints left test_clk captures out; 9 nets of ECO-inserted buffers open (lvs, routing, parasitics); both changes undone"
signoff_seventh,make signoff (GDS),-0.080,-0.112,0.031,0,0,1166801,"commit 53e6244 on 8 threads, frozen outline: 26 checks pass (drc, lvs, goals, crossings, equiv, gatesim, rtl, mutants, clocks, ir 2.23%); setup -0.080 (2, FIFO head into deskew), electrical 2 slew and 7 capacitance pins; own: clk_core skew 0.620, Gray time base spread 1.765 at slow, lanes 1.015-1.059"
signoff_eighth,make signoff (GDS),-0.461,-10.88,0.035,0,0,1171400,"commit 339c510/cbc0567 on 8 threads, 128 min: 26 checks pass (drc, lvs, goals, crossings, equiv, gatesim, mutants, ir 2.54%); slew passes; setup -0.461 (46, csr snapshot toggle into count_copy, ECO misjudged its repair_design buffers); 1 driver at 600.1 fF; own checks all pass: clk_core skew 0.465, Gray time base 0.394-1.049 at slow"
signoff_ninth,make signoff (GDS),0.112,0,0.009,0,0,1165246,"commit ddb66f9 on 7 threads, 106 min, --record: 27 checks pass (slack, electrical, drc, lvs, goals, ir 2.99%); clocks fails on one flop clock pin at 172 ps (typical) on an upper tree net; calibrated wire estimates took the routed slack from -1.268 (eighth) to -0.072 before the ECO; own checks all pass"
signoff_tenth,make signoff KEEP_BUILD=1 (GDS),0.112,0,0.002,0,0,1165369,"commit 055f4c0 on 7 threads, 52 min, on the ninth run's stages through detailed routing (inputs unchanged), ECO onward rebuilt, --record: SIGNOFF PASS, 28 checks; own checks, bad cases and views pass; ir 2.99%, hold +0.002; a make signoff of 055f4c0 from an empty build folder not run"
signoff_eleventh,make signoff (not finished),n/a,n/a,n/a,n/a,n/a,n/a,"commit a92ef17 on 7 threads from an empty build folder: still in detailed routing when the session ended, no verdict; 4_place, 4_scan and 5_cts the same as the ninth run's by scripts/same_layout.py"
signoff_twelfth,make signoff (GDS),0.112,0,0.002,0,0,1165369,"commit e2a06d0 on 7 threads from an empty build folder, 113 min: SIGNOFF PASS, 29 checks with the record compared; own checks, bad cases and views pass; databases the same as the ninth and tenth runs' (scripts/same_layout.py); ir 2.99%, hold +0.002"
signoff_thirteenth,make signoff (GDS),0.112,0,0.002,0,0,1165369,"commit a589329 on 7 threads from an empty build folder, about 2 h beside the twelfth run: SIGNOFF PASS, 29 checks with the record compared; bench scenarios window_end and test_mode added: mutants 100% and 85% (101, 103, 107 survive), coverage 98.4% lines and 96.7% branches; own checks and views pass"
signoff_fourteenth,make signoff (GDS),0.112,0,0.002,0,0,1165369,"commit a9e7054 on 7 threads from an empty build folder, 115 min: SIGNOFF PASS, 29 checks with the record compared; clock buffer insertion in one procedure; 5_cts, 6_route, 6_eco1 and 6_final the same as the twelfth run's; own checks and views pass"
signoff_fifteenth_attempt,global route (stopped),-1.009,-7.843,n/a,0,n/a,n/a,"commit 5a8733d on 7 threads from an empty build folder: grid halo 8 um and 663 spare cells; stopped before detailed routing by the fixed -1.0 ns floor, on the LLR buffer count-to-held path that the fourteenth run read at -0.974 ns there and -0.072 ns once routed"
signoff_fifteenth,make signoff (GDS),0.044,0,0.0004,0,0,1171397,"commit d74894d on 7 threads from an empty build folder, 130 min, --record: SIGNOFF PASS, 28 checks; record written (runs/signoff.csv, commit 08805c1); IR VDD 0.146% (2.99% before), VSS 0.130%; 663 spare cells in 51 clusters; own checks, bad cases and views pass"
signoff_sixteenth,make signoff --release (GDS),0.044,0,0.0004,0,0,1171397,"commit 08805c1 (release 1.3) on 7 threads from an empty build folder beside the locked limits, 120 min: SIGNOFF PASS under --release, 30 checks with lock and record (20 of 20) compared; 6_route and 6_final the same as the fifteenth run's (scripts/same_layout.py); own checks, bad cases and views pass"
signoff_seventeenth,make signoff (GDS),0.044,0,0.0004,0,0,1171397,"commit 3da80fb (release 1.3's flow) on 7 threads from an empty build folder, 167 min: SIGNOFF PASS, 30 checks, record 20 of 20; own checks, bad cases and views pass; digests of 6_route and 6_final in runs/signoff_seventeenth.rst; the start of ECO 1"
eco1_first,ECO 1 (GDS),0.044,0,0.031,n/a,0,n/a,"ECO 1 on the seventeenth run's layout: delay cells named by the tool, a net and a cell of one name (sign-off's netlist reader stopped), a [frozen] exception that matched nothing; 198 cells added, none moved; setup and hold from the ECO's own extraction"
signoff_eighteenth,signoff --record on ECO 1 (GDS),0.044,0,0.031,0,0,1173305,"ECO 1 at commit 44074f7 on the seventeenth run's layout, 39 min: SIGNOFF PASS, 30 checks, record written for carabid_pcr_eco1 (commit c134fec); frozen: 0 changes to ports, pins, pin order, outline, clock tree, placement; 185 cells added, 0 moved, removed or resized, 466 nets rerouted; own checks, bad cases and views pass"
signoff_nineteenth,make signoff --release (GDS),0.044,0,0.031,0,0,1173305,"commit c134fec on 7 threads (ECO on cores 7-13) from an empty build folder, 187 min: SIGNOFF PASS under --release for carabid_pcr (30 checks, record 20 of 20; 6_route and 6_final the same as the seventeenth run's) and carabid_pcr_eco1 (31 checks, record 20 of 20, frozen 6 of 6; eco1_final the same as the eighteenth run's); own checks, bad cases and views pass on both; figures here are the ECO's"
eco2_first,ECO 2 (GDS),0.044,0,0.031,n/a,2,n/a,"ECO 2 on ECO 1's layout of the working build: a held Metal2 wire over the first spare NAND's output (2 shorts in the route session), then sign-off's routing check found 2 Metal2 spacing errors against held nets' patches, which the route session had not held; 4 spare gates joined, 12 nets rerouted, no cell added"
signoff_twentieth,signoff --record on ECO 2 (GDS),0.044,0,0.031,0,0,1173305,"ECO 2 at commit 096fdd9 on ECO 1's layout of the working build (the nineteenth run's by digest), 44 min on 14 threads: SIGNOFF PASS, 30 checks, record written for carabid_pcr_eco2; frozen 15 of 15: 0 changes to ports, pins, pin order, outline, clock tree, placement, base layers and the 8 layers from Via3 up; 0 cells added, removed, resized or moved; 12 nets rerouted"
signoff_twentyfirst,make signoff KEEP_BUILD=1 --release (GDS),0.044,0,0.031,0,0,1173305,"commit cdb7a33 on the working build with no layout rebuilt (release 1.3 and ECO 1 the nineteenth run's databases, ECO 2 the twentieth's), 78 min: SIGNOFF PASS under --release for carabid_pcr (30 checks), carabid_pcr_eco1 (31) and carabid_pcr_eco2 (31; frozen 15 of 15, 0 cells added, 12 nets rerouted), record 20 of 20 each; own checks, bad cases and views pass on all three; ECO 2 setup into bus_rdata[1] +0.903 to +0.471 ns; figures here are ECO 2's; not a clean-checkout run"
route_repaired_rtl,global route (stopped),-2.310,-7.04,-0.05,0,n/a,n/a,"first layout of the repaired RTL (61860 cells): one fold channel net detoured by the second global routing (0.33 pF, 4.2 ns slew); stopped at the -1.5 ns gate; a second repair round then overflowed the third routing (GRT-0116)"
route_repaired_rtl_second,global route (stopped),-10.854,-20.78,0.296,0,n/a,n/a,"final RTL (61363 cells), one repair round: fold nets round a fold bank (0.49 pF, 12.3 ns slew), stopped at the gate; with a second round the third routing overflowed by 4 in the fold channel on Metal3 (capacity 20, usage 21)"
route_metal3_adjustment,global route,-0.676,-3.61,0.209,0,n/a,n/a,"Metal3 adjustment 0.35 and a second slew and setup repair on the second routes: gate passed, detailed routing went ahead (one repair round read -1.094 ns, lane 1 counter)"
signoff_twentysecond,make signoff KEEP_BUILD=1 --record (GDS),-0.018,-0.018,0.031,0,0,1174600,"release 1.6 layout at commit 519ff9b (Metal3 0.35, second global-route repair, three ECO rounds): SIGNOFF FAIL, 23 passed; the last round's skew buffer net unrouted (routing, lvs, parasitics), held[10] setup -0.018 ns, two fold channel nets over slew and capacitance (3.119 ns, 334.8 fF), gatesim track_low_signal at its second seed; DRC, antenna, IR, power, bench, coverage, mutants pass"
signoff_twentythird,signoff --record (stopped after timing),-0.608,-3.449,n/a,0,n/a,n/a,"last ECO round at 3114bd1 with repair_design on the whole design: skew nets routed (parasitics pass) but 10 endpoints of the LLR buffer at -0.608 ns and 3 pins at 2.519 ns of slew (limit 2.507); stopped"
signoff_twentyfourth,signoff --record (GDS),0.0505,0,0.031,0,0,1174600,"release 1.6 layout at commit d1ae52b (last ECO round: repair_design on 5 nets over a limit, two skew buffers on held[10]): SIGNOFF FAIL, 27 passed; electrical 3 pins at 2.519 ns (limit 2.507); gatesim open on the pending track_low_signal row; own clock-tree check fails clk_core skew 0.616 ns against 0.6 ns; other own checks and views pass; record not kept"
place_llr_take_enable,detailed placement,-0.315,-0.765,-0.228,n/a,n/a,1038015,"release 1.6, LLR buffer counts formed beside their selects (8df19b6): held became an enable flop on the take, llr_ready to held[9] -0.315 ns; stopped in the route stage"
route_llr_counts,global route (stopped),-1.119,-42.797,-0.132,7,n/a,n/a,"9d32b70: placement +0.261 ns, LLR buffer class gone; after the first repair the full routing overflowed by 7 in the fold channel column x 374 to 389 um (GRT-0116)"
gr_fold_region_adjustment,global route (stopped),n/a,n/a,n/a,0,n/a,n/a,"region adjustment over the fold channel: Metal2 12.9 M of resource against 0.21 M, not usable; stopped"
gr_metal2_metal3,global route (stopped),n/a,n/a,n/a,1,n/a,n/a,"Metal2 0.6, Metal3 0.3, 100 congestion iterations: overflow 1 after repair (Metal5, same column)"
gr_metal5,global route (stopped),n/a,n/a,n/a,3,n/a,n/a,"and Metal5 0.1: overflow 3 after repair (same column); half the nets there are SRAM tie nets"
route_shared_ties,global route,-0.124,-1.015,-0.092,0,n/a,n/a,"e1878bc: neighbouring SRAM pins share a tie cell (1050 merged): no overflow in the three global routings; gate passed, detailed routing went ahead"
signoff_twentyfifth,make signoff --release (clean checkout),0.043919,0,0.000355,0,0,1171400,"58d7d93 from an empty build: SIGNOFF PASS for release 1.3 (30), ECO 1 (31) and ECO 2 (31) under --release, record 20 of 20 each, every own check and view"
signoff_twentysixth,signoff --record (GDS),0.055327,0,0.030094,0,0,1181700,"release 1.6 second layout at e1878bc (shared SRAM ties, LLR counts beside their selects, ECO without clock delay): SIGNOFF FAIL, 25 passed; 3 clock buffer nets of the first ECO round open (routing, lvs, parasitics), gatesim open on the pending track_low_signal row; electrical, slack, DRC, IR, mutants pass; record not kept"
signoff_twentyseventh,signoff --record (GDS),0.052496,0,0.030348,0,0,1181800,"4c49d2f: the ECO rounds rerun on the twenty-sixth run's routes with the incremental routing opened first: SIGNOFF FAIL, 27 passed; parasitics: one shared SRAM tie net (net22035) extracted as partial, joined through the next pin's shape (lvs passes); gatesim open on the pending track_low_signal row"
signoff_twentyeighth,signoff --record (GDS),0.052496,0,0.030348,0,0,1181800,"release 1.6 at 6a14ac9 (last ECO round rerun with one SRAM pin on a tie cell of its own): SIGNOFF OPEN, 28 passed, gatesim open on the pending track_low_signal row; every own check and view passes (clk_core skew 0.532 ns); record not kept"
signoff_twentyninth,signoff --record (GDS),0.052496,0,0.030348,0,0,1181760,"release 1.6 record: make layout from an empty folder at 7c21d84, signoff --record from a checkout of 218600a (track_low_signal with the shared loop on, track_low_signal_loop_off added, pending row removed): SIGNOFF PASS, 29 passed; gatesim 24 of 24; record written to runs/signoff.csv (3f72b6a)"
signoff_thirtieth,signoff --record (GDS),0.052496,0,0.030348,0,0,1181760,"release 1.6 from a clean checkout of 218600a, make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS, 29 passed, every own check and view; record equal line for line to the twenty-ninth run's; DEF and netlist the same as its layout"
signoff_thirtyfirst,signoff --release (GDS),0.052496,0,0.030348,0,0,1181760,"release 1.6 from a clean checkout of 3f72b6a, make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, 30 passed, record 20 of 20, every own check and view in the one run"
signoff_thirtysecond,signoff --release (GDS),0.052496,0,0.030348,0,0,1181760,"release 1.6 from a clean checkout of 1f33135 (bench: backpressure checks the LLR buffer after a rise of enable), make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, 30 passed, record 20 of 20, gatesim 24 of 24, every own check and view; figures and picture the same as the thirty-first run"
