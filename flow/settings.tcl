# Flow settings

set design carabid_pcr
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set threads $::env(THREADS)

# Kit views, used in place
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $sram_views/lef/$sram_master.lef

set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_views/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]

# Cells kept out of mapping and repair; the RTL instantiates the clock gate itself
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Synthesis
set synth_period_ps 7500
set synth_driver sg13g2_buf_4
set synth_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set target_utilization 0.53
# Frozen outline, the bounding box of the L at RTL freeze
set frozen_die_width 2396.16
set frozen_die_height 1496.88
set aspect_ratio 1.6
set grid_margin 20.0
set macro_halo 10.0
set sram_channel 60.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# Lane pin pitch, nine Metal3 and eight Metal2 tracks
set lane_pin_pitch_y 3.78
set lane_pin_pitch_x 3.84
set signal_layers {Metal2 Metal5}
set site CoreSite

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set macro_strap_width 1.8
set macro_strap_pitch 12.0
# The SRAM grid's halo, inside which the core grid drops its via stacks.
# Rows are cut at macro_halo, and their outer rail may reach 0.04 um into
# it after rounding to the row grid; a via stack's TopVia1 landing reaches
# 0.63 um either side of the rail's center. At a halo equal to macro_halo
# the stacks of that rail were dropped over the SRAM's whole width, so that
# the rail was fed from one end across 787 um (35.8 mV, 2.99%, in the
# fourteenth sign-off run). Two microns less keeps every rail's stacks.
set sram_grid_halo 8.0

# Spare cells: a cluster on a square grid of this pitch over the rows, its
# gates' inputs tied, outputs free. No flop: a dont_touch flop stops the
# clock tree builder.
set spare_pitch 250.0
set spare_logic {sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a21o_1 sg13g2_mux2_1}
set spare_ties {sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
set spare_tie_fanout 8

# Placement
set place_density 0.62
# Lane clusters: distance from the pins, and width along the face
set lane_cluster_gap 32.0
set lane_cluster_width 340.0
set setup_repair_tns 100

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Detailed routing starts only if the setup slack after the global-route
# repair is above this. The estimate there reads the worst path 0.9 ns
# worse than its extraction once routed: -0.974 ns against -0.072 ns in
# the twelfth to fourteenth runs, on the LLR buffer's count-to-held path,
# which the ECO then closed to +0.112 ns. The floor stops a run whose
# routed slack would be below about -0.6 ns, more than the ECO's sizing
# has closed.
set global_route_setup_floor -1.5

# Read the kit and a checkpoint into OpenROAD, slow and fast corners
proc load_design {checkpoint} {
  global slow_libs fast_libs threads
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_db $checkpoint
  set_thread_count $threads
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  calibrate_wire_rc
}

# Estimate wires as sign-off extracts them. Sign-off takes the kit's
# nominal extraction times 1.12 at the slow corner and 0.88 at the fast one,
# and the platform's wire values hold the nominal. The platform also gives
# Metal5 half of Metal4's capacitance, though the technology LEF gives both
# layers one thickness and width; on the seventh run's routed layout, long
# nets (over 50 fF) extracted at the slow corner came to 1.18 to 1.22 times
# their global-route estimate (median, 1.64 to 1.89 at the 90th percentile),
# and to 0.93 to 0.96 (1.16 to 1.17) with Metal5 at Metal4's value and both
# scaled by 1.12. Unscaled, the eighth run's routed slack at the slow corner
# was 0.8 ns below the global-route estimate. This reads the platform's
# values and sets them again for each corner.
proc calibrate_wire_rc {} {
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set text [read $file]
  close $file
  set layers [dict create]
  foreach {-> layer r c} [regexp -all -inline {set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set layers $layer [list $r $c]
  }
  set wires [dict create]
  foreach {-> kind r c} [regexp -all -inline {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set wires $kind [list $r $c]
  }
  if {[dict size $layers] != 4 || [dict size $wires] != 2} {
    error "calibrate_wire_rc: the platform's wire values were not found"
  }
  dict set layers Metal5 [list [lindex [dict get $layers Metal5] 0] [lindex [dict get $layers Metal4] 1]]
  foreach {corner factor} {slow 1.12 fast 0.88} {
    dict for {layer rc} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $factor}]
    }
    dict for {kind rc} $wires {
      set_wire_rc -corner $corner -$kind -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $factor}]
    }
  }
}

