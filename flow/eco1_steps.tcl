# ECO 1 steps

set ::hold_margin 0.03
set ::hold_cell sg13g2_dlygate4sd1_1
set ::hold_setup_room 0.6
set ::hold_count 0

# Hold endpoints under the margin at either corner, with their worst slack
proc hold_endpoints {} {
  set worst [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $::hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
  }
  return $worst
}

# Delay each endpoint under the hold margin by a delay cell on its own pin,
# where setup has room for it, and write the endpoints with their slack
proc insert_hold_delays {file stage} {
  set out [open $file w]
  set added {}
  dict for {pin slack} [hold_endpoints] {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < $::hold_setup_room} {
      puts $out [format "%-60s hold %7.4f setup %7.3f no room" $pin $slack $setup]
      puts "$stage: hold at $pin reads [format %.4f $slack] ns and setup has no room ([format %.3f $setup] ns)"
      continue
    }
    set name eco1_hold${::hold_count}_
    incr ::hold_count
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}net_ \
      -location [list $x $y]

    # The tool appends a number to the name, so take the cell from the pin
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    lappend added $inst
    puts $out [format "%-60s hold %7.4f setup %7.3f %s" $pin $slack $setup [$inst getName]]
  }
  close $out
  puts "$stage: [llength $added] hold delay cells"
  return $added
}

# Lock the start cells that were placed, or free them again
proc hold_start {start_cells status} {
  set block [ord::get_db_block]
  dict for {name start_status} $start_cells {
    if {$start_status eq "PLACED"} { [$block findInst $name] setPlacementStatus $status }
  }
}

# Place new cells in free sites with every start cell locked
proc place_around {start_cells} {
  hold_start $start_cells LOCKED
  detailed_placement
  hold_start $start_cells PLACED
  check_placement -verbose
}

# Take the wires off every net that one of the cells joins, route them, and
# repair the antennas of the new routes
proc route_around {cells start_cells reports stage} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "$stage: [dict size $touched] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1

  # Diodes go into free sites too
  set rounds 0
  while {[check_antennas -report_file $reports/${stage}_antenna.txt] && $rounds < 3} {
    hold_start $start_cells LOCKED
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    hold_start $start_cells PLACED
    global_connect
    detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1
    incr rounds
  }
  puts "$stage: routed after $rounds antenna rounds"
}

# Record every cell with its placement status
proc cell_status {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [$inst getPlacementStatus]
  }
  return $cells
}
