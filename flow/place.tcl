# Placement

source flow/settings.tcl
source scripts/path_classes.tcl
load_design $build/3_pdn.odb
read_sdc constraints/func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

# Fix a cell at a legal place in the row that holds (x y), facing the row
set fixed_cells {}
proc fix_in_row {inst x y} {
  global fixed_cells
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] - $width || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend fixed_cells $inst
    return
  }
  error "place: no row at $x $y for [$inst getName]"
}

# Find the row nearest to a macro edge at x, on the side away from the macro
proc row_beside {x y side} {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    if {$side eq "above" && [$box yMin] >= $y && ($best eq "" || [$box yMin] < $best)} { set best [$box yMin] }
    if {$side eq "below" && [$box yMax] <= $y && ($best eq "" || [$box yMax] > $best)} { set best [$box yMax] }
  }
  return [expr {$side eq "above" ? $best : $best - 1}]
}

# Fix flops in a row of the channel beside an SRAM, each under its pin,
# spread along the row within the macro's width without overlap. Row 0 is
# the row nearest the macro.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc fix_under_pins {sram flops row} {
  global site_width
  set sram_box [$sram getBBox]
  set flops [lsort -integer -index 0 $flops]

  # Push right past each neighbour, then left from the macro's east end
  set low [expr {([$sram_box xMin] + $site_width - 1) / $site_width * $site_width}]
  set xs {}
  foreach flop $flops {
    lassign $flop target y inst width
    set x [expr {max($target, $low)}]
    lappend xs $x
    set low [expr {$x + $width}]
  }
  set high [expr {[$sram_box xMax] / $site_width * $site_width}]
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    set width [lindex $flops $i 3]
    set x [expr {min([lindex $xs $i], $high - $width)}]
    lset xs $i $x
    set high $x
  }

  foreach flop $flops x $xs {
    lassign $flop target y inst width
    set side [expr {2 * $y > [$sram_box yMin] + [$sram_box yMax] ? "above" : "below"}]
    set edge [expr {$side eq "above" ? [$sram_box yMax] : [$sram_box yMin]}]
    set y [row_beside $x $edge $side]
    for {set step 0} {$step < $row} {incr step} {
      set y [row_beside $x [expr {$side eq "above" ? $y + 1 : $y}] $side]
    }
    fix_in_row $inst $x $y
  }
  return [llength $flops]
}

# Put each read port's capture register under its pin in the nearest row,
# so that the macro's output drives a few microns of wire within its 64 fF
# limit. Put each register that drives an address or enable pin in the
# next row under that pin, so that the pin's slew stays within the macro's
# limit, where the register drives no other SRAM. The write data registers
# stay with the increment that feeds them: fixed under their pins, across
# the 700 um of the macro's width, they stretched its carry logic over the
# channel (-1.56 ns before repair at the clock tree).
set captured 0
set drivers 0
set seen [dict create]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  set sram_name [$sram getName]
  set loads {}
  set sources {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {![string match sg13g2_sdf* [$master getName]] || [dict exists $seen [$inst getName]]} continue
      set target [expr {($x - [$master getWidth] / 2) / $site_width * $site_width}]
      if {[string match B_DOUT* $pin] && [$other isInputSignal]} {
        # The capture register drives the read data across the die, over
        # the 300 fF that the small flop allows (seven of them at 301 to
        # 322 fF in the seventh sign-off run): take the strong flop
        if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
          set master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
          $inst swapMaster $master
        }
        lappend loads [list $target $y $inst [$master getWidth]]
        dict set seen [$inst getName] 1
      } elseif {[regexp {^(A_ADDR|A_WEN|A_MEN|B_ADDR|B_REN|B_MEN)} $pin] && [$other isOutputSignal]
                && [llength [lsort -unique [lmap load [$net getITerms] {
                     expr {[[[$load getInst] getMaster] getName] eq $sram_master ? [[$load getInst] getName] : $sram_name}
                   }]]] == 1} {
        lappend sources [list $target $y $inst [$master getWidth]]
        dict set seen [$inst getName] 1
      }
    }
  }
  incr captured [fix_under_pins $sram $loads 0]
  incr drivers [fix_under_pins $sram $sources 1]
}
puts "place: $captured capture registers and $drivers pin registers fixed under their SRAM pins"

# Give each SRAM its own buffer on every input net that it shares with
# another SRAM (the LLR RAMs' write address, data and enables), and on every
# input net whose driver is not fixed under the pins (the fold banks' write
# data), fixed under its pin. The macro's Liberty sets no slew limit, so
# repair leaves such a pin at the end of a long net (2.2 ns of slew in the
# fifth run, and 0.83 ns on fold write data behind its hold delay cells in
# the seventh, against the 0.595 ns range of its tables).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  set sram_name [$sram getName]
  set buffers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
    set srams_on_net [lsort -unique [lmap load [$net getITerms] {
      expr {[[[$load getInst] getMaster] getName] eq $sram_master ? [[$load getInst] getName] : ""}
    }]]
    set driven 0
    set driver_fixed 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] && ![string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} {
        set driven 1
        if {[[$load getInst] getPlacementStatus] eq "FIRM"} { set driver_fixed 1 }
      }
    }
    if {!$driven} continue
    if {[llength [lsearch -all -inline -not $srams_on_net ""]] < 2 && $driver_fixed} continue
    set name "sram_pin_buffer_$pin_buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend buffers [list [expr {($x - [$buffer_master getWidth] / 2) / $site_width * $site_width}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $buffer [$buffer_master getWidth]]
    incr pin_buffers
  }
  fix_under_pins $sram $buffers 2
}
puts "place: $pin_buffers buffers fixed under the SRAM pins of shared nets and of nets from loose drivers"

# Place each lane's flops as one cluster beside the lane's pins, so that
# the lane's tree stays within a few hundred microns of its clock pin. The
# flops take every other site, which leaves room for their logic; the
# receiver's input stage goes nearest the pins, then the FIFO storage with
# the words of each bit together, then the rest.
set dbu [$block getDefUnits]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set gap [expr {round($lane_cluster_gap * $dbu)}]
set lane_cells_first [llength $fixed_cells]
foreach lane {0 1 2 3} {
  set pin_box [[lindex [[$block findBTerm lane_clk$lane] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set on_east_face [expr {[$pin_box dx] > [$pin_box dy]}]

  # Collect the lane's flops from its clock mux, sorted as above
  set mux [$block findInst u_clk_mux_lane$lane.u_cell]
  if {$mux eq "NULL"} { error "place: no clock mux for lane $lane" }
  set flops {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match "u_lane_rx$lane.word*" $name]} {
      lappend flops [list 0 0 0 $name $inst]
    } elseif {[regexp {^u_fifo\d\.storage\\\[(\d+)\\\]\\\[(\d+)\\\]} $name -> word bit]} {
      lappend flops [list 1 $bit $word $name $inst]
    } else {
      lappend flops [list 2 0 0 $name $inst]
    }
  }
  set flops [lsort -index 3 $flops]
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set flop_width [[[lindex $flops 0 4] getMaster] getWidth]

  # Lay out the sites: depth away from the face, lateral along it, a row or
  # a flop pitch a step
  set lateral_count [expr {int($lane_cluster_width * $dbu / ($on_east_face ? $row_height : 2 * $flop_width))}]
  set depth_count [expr {([llength $flops] + $lateral_count - 1) / $lateral_count}]
  set sites {}
  for {set depth 0} {$depth < $depth_count} {incr depth} {
    for {set step 0} {$step < $lateral_count} {incr step} {
      set lateral [expr {$step - ($lateral_count - 1) / 2.0}]
      if {$on_east_face} {
        set x [expr {$pin_x + $gap + (2 * $depth + $step % 2) * $flop_width}]
        set y [expr {round($pin_y + $lateral * $row_height)}]
      } else {
        set x [expr {round($pin_x + (2 * $lateral + $depth % 2) * $flop_width)}]
        set y [expr {$pin_y - $gap - $depth * $row_height}]
      }
      lappend sites [list $depth [expr {abs($lateral)}] $x $y]
    }
  }
  set sites [lsort -real -index 1 $sites]
  set sites [lsort -integer -index 0 $sites]
  foreach flop $flops site $sites {
    if {$flop eq ""} break
    fix_in_row [lindex $flop 4] [lindex $site 2] [lindex $site 3]
  }
  set extent [expr {$depth_count * ($on_east_face ? 2 * $flop_width : $row_height) / double($dbu)}]
  puts [format "place: lane %d, %d flops in %d sites along the face and %d away from it, %.0f um deep" \
    $lane [llength $flops] $lateral_count $depth_count $extent]

  # Hold the lane's clock mux at the clock pin, between the pins and the cluster
  set mux_depth [expr {$gap - round(8.0 * $dbu)}]
  if {$on_east_face} {
    fix_in_row $mux [expr {$pin_x + $mux_depth}] $pin_y
  } else {
    fix_in_row $mux $pin_x [expr {$pin_y - $mux_depth}]
  }
  set fixed_cells [lrange $fixed_cells 0 end-1]
}
set lane_cells_end [llength $fixed_cells]

# Put each lane's copy of the Gray time base beside the synchronizer stage
# that it feeds, in the free site next to that flop, so that every bit of
# the bus crosses a few microns of wire. The cluster leaves every other
# site of a row free.
set time_copies 0
foreach inst [$block getInsts] {
  if {![string match {u_symbol_timer.time_gray*} [$inst getName]]} continue
  set target ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[string match {u_lane_rx*.u_time_sync.stage1*} [[$iterm getInst] getName]]} {
      set target [$iterm getInst]
    }
  }
  if {$target eq ""} { error "place: [$inst getName] feeds no time synchronizer" }
  lassign [$target getLocation] x y
  fix_in_row $inst [expr {$x + [[$target getMaster] getWidth]}] $y
  incr time_copies
}
if {$time_copies != 48} { error "place: $time_copies time base copies found, 48 expected" }
puts "place: $time_copies time base copies fixed beside their synchronizers"

# Put a buffer at each signal port, so that no port meets logic directly.
# Clock ports get the trees' root buffers, and the scan ports, tied off
# until the chains are stitched, get theirs from the stitching.
set kept {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![regexp {^(clk_core|lane_clk\d|hclk|test_clk|scan_in|scan_out)} [$port getName]]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
buffer_ports -inputs -outputs
foreach net $kept { $net setDoNotTouch 0 }

# Give test_clk a buffer of its own at its port, ahead of the clock muxes,
# which the placer puts near the port
set test_clock [[$block findBTerm test_clk] getNet]
set test_loads [$test_clock getITerms]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] test_clk_port_buffer]
set output [odb::dbNet_create $block test_clk_port_buffer_out]
$output setSigType CLOCK
foreach iterm $test_loads {
  $iterm disconnect
  $iterm connect $output
}
[$buffer findITerm A] connect $test_clock
[$buffer findITerm X] connect $output

# Place globally, timing and routing driven. The global-route layer
# adjustments are left to the routing stage, because the placer reads them
# too and inflates cells on a flat block.
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $fixed_cells { $inst setPlacementStatus PLACED }

# Spare cells over the core, clear of the cells fixed under the SRAM pins
# and of the time base copies. The lane clusters, which fill every other
# site over about 300 by 340 um, take spares too: legalization moves a few
# of their flops aside by a cluster's width.
source flow/spare_cells.tcl
insert_spare_cells [concat [lrange $fixed_cells 0 [expr {$lane_cells_first - 1}]] [lrange $fixed_cells $lane_cells_end end]]
write_db $build/4_1_global_place.odb
puts "place: global placement written"

# Remove chains of repair buffers. repair_timing can string single buffers
# one after another on a path and then stop there, and the chain costs more
# than the load it isolates. The names must not be empty, or remove_buffers
# strips every buffer.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set neighbours {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend neighbours [$iterm getInst] }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend neighbours [$iterm getInst] }
    }
    foreach other $neighbours {
      if {[string match rebuffer* [$other getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  if {[llength $chained]} { remove_buffers {*}$chained }
  puts "place: removed [llength $chained] chained repair buffers"
}

# Repair slew, capacitance and fanout, then setup, on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns $setup_repair_tns
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $setup_repair_tns
puts "place: repair done"

# Legalize, and tie the new cells to the supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_place.odb
puts "place: detailed placement written"

# Report timing by path group and by class of path
estimate_parasitics -placement
set summary [open $reports/place_timing.txt w]
foreach group {clk_core lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk asynchronous {{path delay}}} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $summary "setup [join $group] $slack"
  puts "place: setup slack [join $group] $slack ns"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_ideal [format %.3f [worst_slack -min]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "cells [llength [$block getInsts]]"
close $summary
report_path_classes $reports/place_path_classes.txt
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} > $reports/place_hold_paths.txt
puts "place: tns [format %.3f [total_negative_slack -max]] ns, ideal-clock hold [format %.3f [worst_slack -min]] ns"
puts "place: [llength [$block getInsts]] instances, cell area [format %.0f $cell_area] um2"
