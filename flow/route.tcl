# Routing

source flow/settings.tcl
source scripts/report_slack.tcl
source scripts/path_classes.tcl
load_design $build/5_cts.odb
set ::clock_tree_built 1
read_sdc flow/repair.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Signals and clocks stay on Metal2 to Metal5, below the grid's TopMetal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Make tracks on the cells' grid where the floorplan left none
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$block findTrackGrid [$tech findLayer $layer]] eq "NULL"} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    puts "route: tracks made on $layer"
  }
}

# Round port shapes to the manufacturing grid, which the detailed router
# requires (DRT-0416); pins spread evenly along a face fall between points
set grid [$tech getManufacturingGrid]
set snapped 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set rounded [lmap value $corners { expr {int(round(double($value) / $grid)) * $grid} }]
      if {$rounded eq $corners} continue
      set layer [$box getTechLayer]
      set status [$pin getPlacementStatus]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$rounded
      $pin setPlacementStatus $status
      incr snapped
    }
  }
}
puts "route: $snapped port shapes rounded to the grid"

# Protect the gates behind each input port with a diode beside its pin,
# because the chip's wire to the port is not seen here
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block $diode "port_diode_$diodes"]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
global_connect
detailed_placement
puts "route: $diodes port diodes placed"

# Route globally. Lower capacity on Metal2 and Metal3 keeps the detailed
# router out of crowded lower layers.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Leave Metal3, which carries the SRAM channels' horizontal wires, more of
# its capacity. At 0.5 the routing sent nets of the fold unit round a fold
# bank to stay within the channel between the banks, and after repair it
# overflowed there (capacity 20, usage 21).
set_global_routing_layer_adjustment Metal3 0.35
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair slew, setup and hold on the global routes' parasitics, which move
# the clock arrival at the SRAMs, then route again. Incremental global
# routing stopped here on a wrapped edge usage (GRT-0229), and a full pass
# takes a minute. The margins cover the second pass, which moved the SRAM
# inputs' slew past their limit (0.38 ns at fast) and hold by 0.07 ns.
estimate_parasitics -global_routing
report_slack_by_clock $reports/global_route_slack_before_repair.txt route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical_before_repair.txt
report_path_classes $reports/global_route_path_classes_before_repair.txt
# A repair whose incremental routes meet a crowded spot stops with
# GRT-0232 although the full routing had no overflow. Its changes stay, the
# next repair goes on, and the full routing after it routes every net again.
proc repair_on_global_routes {steps} {
  foreach step $steps {
    if {[catch $step message]} {
      puts "route: [lindex $step 0] stopped: $message"
    }
  }
  detailed_placement
  global_connect
}
set repair_design_step {repair_design -slew_margin 20 -cap_margin 10}
set repair_setup_step {repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"}
set repair_hold_step {repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -max_buffer_percent 20}
repair_on_global_routes [list $repair_design_step $repair_setup_step $repair_hold_step]
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair.rpt -verbose

# Repair slew and setup once more on the new routes. Nets that the second
# routing sends round the crowded SRAM channels can come out far longer than
# before, and one such net left a 4.2 ns slew in the fold unit's channel.
# Hold waits for the routed repair, because hold buffers in the SRAM
# channels here overflowed the next global routing.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical_second_routing.txt
report_path_classes $reports/global_route_path_classes_second_routing.txt
repair_on_global_routes [list $repair_design_step $repair_setup_step]
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair_second.rpt -verbose
write_db $build/6_1_global_route.odb
puts "route: written $build/6_1_global_route.odb"

# Stop before detailed routing if setup is far from met, or when asked
estimate_parasitics -global_routing
report_slack_by_clock $reports/global_route_slack.txt route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_path_classes $reports/global_route_path_classes.txt
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 3 -format full -fields {fanout cap slew} > $reports/global_route_hold_paths.txt
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} { exit }
set worst [worst_slack -max]
if {$worst < $global_route_setup_floor} {
  error "route: setup slack $worst ns at global route, too far from met for detailed routing"
}

# Repair antennas with diodes, then check
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/antenna_global_route.txt

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair the antennas that the detailed routes left, and route again
set rounds 0
while {[check_antennas -report_file $reports/antenna_route.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}
write_db $build/6_route.odb
puts "route: written $build/6_route.odb after $rounds antenna rounds"
