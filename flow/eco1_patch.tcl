# Counter clear patch

source flow/settings.tcl
source scripts/report_slack.tcl
source flow/eco1_steps.tcl
load_design $::env(ECO_START)
set ::clock_tree_built 1
read_sdc flow/repair.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set db [ord::get_db]
set block [ord::get_db_block]
set fanout_limit 8

# Time the released layout on sign-off's parasitics
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_slack_by_clock $reports/eco1_slack_start.txt eco1_patch

# Take out the fill, and let the global router follow the edits
remove_fillers
global_route -start_incremental
set start_cells [cell_status]

# Delay the hold endpoints under the margin, the LLR RAMs' write data among them
set hold_cells [insert_hold_delays $reports/eco1_hold_start.txt eco1_patch]

# Index the registers by their RTL names, as in u_csr.addr[4]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_csr\.[a-z_0-9]+|u_llr_buffer\.drop_add)(\[\d+\])?\$_DFF} $name -> register bit]} {
    dict set registers "$register$bit" $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco1_patch: no register $name" }
  return [dict get $::registers $name]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco1_patch: no net $name" }
  return $net
}

# Add a cell of the patch beside a point, its pins joined to nets
proc add_cell {master name x y connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco1_$name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
  return $inst
}

# Nets take a suffix, since a netlist cannot give a net and a cell one name
proc add_net {name} {
  return [odb::dbNet_create $::block eco1_${name}_net]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
  }
  error "eco1_patch: net [$net getName] has no driver"
}

# Give a net that the patch reads a buffer when its new loads would take it
# over the fanout limit. A net already at the limit hands its scan-in load
# to the buffer, since shift timing has room for the buffer's delay.
proc tap {net uses name} {
  set loads [load_count $net]
  if {$loads + $uses <= $::fanout_limit} { return $net }
  set tapped [add_net tap_$name]
  add_cell sg13g2_buf_1 tap_$name {*}[driver_center $net] [list A $net X $tapped]
  if {$loads + 1 > $::fanout_limit} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $tapped
        set moved 1
        break
      }
    }
    if {!$moved} { error "eco1_patch: [$net getName] is at the fanout limit and has no scan-in load to move" }
  }
  return $tapped
}

set patch_cells {}

# Take the request fields from the bridge registers
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set addr($bit) [[[register "u_csr.addr\[$bit\]"] findITerm Q] getNet]
}
set execute [[[register "u_csr.state\[2\]"] findITerm Q] getNet]
set write [[[register u_csr.write] findITerm Q] getNet]
lassign [center [register "u_csr.addr\[11\]"]] x y

# Tap the address bits that feed several decode gates
set addr(7) [tap $addr(7) 5 addr7]
set addr(5) [tap $addr(5) 5 addr5]
set addr(4) [tap $addr(4) 2 addr4]

# Decode a write to the upper words' first page
set high_zero [add_net high_zero]
add_cell sg13g2_nor4_1 high_zero $x $y [list A $addr(11) B $addr(10) C $addr(9) D $addr(8) Y $high_zero]
set write_low [add_net write_low]
add_cell sg13g2_and3_1 write_low $x $y [list A $execute B $write C $high_zero X $write_low]

# Decode word 5 of a block, 0x14 (LLR_DROPPED and LANE_LATE)
set not_addr3 [add_net not_addr3]
add_cell sg13g2_inv_1 not_addr3 $x $y [list A $addr(3) Y $not_addr3]
set not_addr2 [add_net not_addr2]
add_cell sg13g2_inv_1 not_addr2 $x $y [list A $addr(2) Y $not_addr2]
set word5 [add_net word5]
add_cell sg13g2_and3_1 word5 $x $y [list A $addr(4) B $not_addr3 C $addr(2) X $word5]

# Decode the global page and its two counters
set global_page [add_net global_page]
add_cell sg13g2_nor2_1 global_page $x $y [list A $addr(7) B $addr(6) Y $global_page]
set global_write [add_net global_write]
add_cell sg13g2_and2_1 global_write $x $y [list A $write_low B $global_page X $global_write]
set llr_clear [add_net llr_clear]
add_cell sg13g2_and3_1 llr_clear $x $y [list A $global_write B $addr(5) C $word5 X $llr_clear]
set word6 [add_net word6]
add_cell sg13g2_and4_1 word6 $x $y [list A $addr(5) B $addr(4) C $addr(3) D $not_addr2 X $word6]
set fold_clear [add_net fold_clear]
add_cell sg13g2_and2_1 fold_clear $x $y [list A $global_write B $word6 X $fold_clear]

# Decode the lane pages, 0x40 to 0xBF, where addr[7:6] is 01 or 10
set lane_page [add_net lane_page]
add_cell sg13g2_xor2_1 lane_page $x $y [list A $addr(7) B $addr(6) X $lane_page]
set lane_write [add_net lane_write]
add_cell sg13g2_and3_1 lane_write $x $y [list A $write_low B $word5 C $lane_page X $lane_write]
set not_addr7 [add_net not_addr7]
add_cell sg13g2_inv_1 not_addr7 $x $y [list A $addr(7) Y $not_addr7]
set not_addr5 [add_net not_addr5]
add_cell sg13g2_inv_1 not_addr5 $x $y [list A $addr(5) Y $not_addr5]
set lane_bits {0 {not_addr7 not_addr5} 1 {not_addr7 addr5} 2 {addr7 not_addr5} 3 {addr7 addr5}}
set polarity [dict create not_addr7 $not_addr7 addr7 $addr(7) not_addr5 $not_addr5 addr5 $addr(5)]
foreach {lane bits} $lane_bits {
  set late_clear($lane) [add_net late_clear$lane]
  add_cell sg13g2_and3_1 late_clear$lane $x $y [list A $lane_write B [dict get $polarity [lindex $bits 0]] \
    C [dict get $polarity [lindex $bits 1]] X $late_clear($lane)]
}

# Sinks of each clear, buffered below once all are known
set clear_sinks [dict create]

# Put a gate between a counter register and its next value: the old value
# where there is no clear, else zero or the increment of the clearing cycle
proc patch_bit {flop clear name {increment ""}} {
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set new [add_net ${name}_d]
  $d_pin disconnect
  $d_pin connect $new
  lassign [center $flop] x y
  if {$increment eq ""} {
    set gate [add_cell sg13g2_nor2b_1 ${name}_clear $x $y [list B_N $old Y $new]]
    dict lappend ::clear_sinks $clear [$gate findITerm A]
  } else {
    set gate [add_cell sg13g2_mux2_1 ${name}_clear $x $y [list A0 $old A1 $increment X $new]]
    dict lappend ::clear_sinks $clear [$gate findITerm S]
  }
}

# LLR_DROPPED: the cleared count is the cycle's drop count when a drop is added
set drop_add [tap [find_net llr_drop_add] 1 llr_drop_add]
set clear_add [add_net llr_clear_add]
lassign [center [register "u_csr.llr_dropped\[0\]"]] x y
add_cell sg13g2_and2_1 llr_clear_add $x $y [list A $llr_clear B $drop_add X $clear_add]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_csr.llr_dropped\[$bit\]"]
  if {$bit >= 10} {
    patch_bit $flop $llr_clear llr_dropped$bit
    continue
  }
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set kept [add_net llr_dropped${bit}_kept]
  set new [add_net llr_dropped${bit}_d]
  $d_pin disconnect
  $d_pin connect $new
  lassign [center $flop] x y
  set gate [add_cell sg13g2_nor2b_1 llr_dropped${bit}_clear $x $y [list B_N $old Y $kept]]
  dict lappend clear_sinks $llr_clear [$gate findITerm A]
  set gate [add_cell sg13g2_a21o_1 llr_dropped${bit}_count $x $y [list A2 [find_net "llr_drop_count\\\[$bit\\\]"] B1 $kept X $new]]
  dict lappend clear_sinks $clear_add [$gate findITerm A1]
}

# FOLD_DROPPED: both banks, the cleared count is the cycle's drops
foreach bank {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_csr.fold_dropped$bank\[$bit\]"]
    if {$bit < 2} {
      patch_bit $flop $fold_clear fold_dropped${bank}_$bit [find_net "fold_drop$bank\\\[$bit\\\]"]
    } else {
      patch_bit $flop $fold_clear fold_dropped${bank}_$bit
    }
  }
}

# LANE_LATE: find each register bit's lane from the late event in its
# input cone, since the array's flattened order is the synthesizer's
proc input_cone {net depth} {
  set seen [dict create [$net getName] 1]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} continue
        foreach input [$inst getITerms] {
          set in_net [$input getNet]
          if {[$input isOutputSignal] || $in_net eq "NULL" || [$in_net isSpecial]} continue
          if {[dict exists $seen [$in_net getName]]} continue
          dict set seen [$in_net getName] 1
          lappend next $in_net
        }
      }
    }
    set front $next
  }
  return [dict keys $seen]
}

set late_events {}
for {set lane 0} {$lane < 4} {incr lane} { lappend late_events "late_inc\\\[$lane\\\]" }
for {set index 0} {$index < 64} {incr index} {
  set flop [register "u_csr.lane_late\[$index\]"]
  set cone [input_cone [[$flop findITerm D] getNet] 8]
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    if {[lindex $late_events $lane] in $cone} { lappend lanes $lane }
  }
  if {[llength $lanes] != 1} { error "eco1_patch: lane_late\[$index\] reads late events of lanes {$lanes}" }
  set lane [lindex $lanes 0]
  set bit [expr {$index % 16}]
  lappend lane_flops($lane) $index
  if {$bit == 0} {
    patch_bit $flop $late_clear($lane) lane_late${lane}_$bit [find_net [lindex $late_events $lane]]
  } else {
    patch_bit $flop $late_clear($lane) lane_late${lane}_$bit
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  puts "eco1_patch: lane $lane counts in lane_late\[[lindex $lane_flops($lane) 0]\] to \[[lindex $lane_flops($lane) end]\]"
}

# Buffer each clear to its sinks in groups of nearby pins
proc sink_distance {a b} {
  lassign [center [$a getInst]] ax ay
  lassign [center [$b getInst]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clear_buffers 0
dict for {clear sinks} $clear_sinks {
  if {[llength $sinks] <= $fanout_limit} {
    foreach sink $sinks { $sink connect $clear }
    continue
  }
  set group_index 0
  while {[llength $sinks] > 0} {
    # Start each group at the westmost pin left and take its nearest
    set sinks [lsort -command {apply {{a b} {expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}}}} $sinks]
    set seed [lindex $sinks 0]
    set ranked [lsort -command [list apply {{seed a b} {expr {[sink_distance $seed $a] - [sink_distance $seed $b]}}} $seed] $sinks]
    set group [lrange $ranked 0 [expr {$fanout_limit - 1}]]
    set sinks [lrange $ranked $fanout_limit end]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [center [$sink getInst]] sx sy
      incr sum_x $sx
      incr sum_y $sy
    }
    set count [llength $group]
    set name [string range [$clear getName] 5 end-4]_$group_index
    set branch [add_net ${name}_branch]
    add_cell sg13g2_buf_2 ${name}_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [list A $clear X $branch]
    foreach sink $group { $sink connect $branch }
    incr group_index
    incr clear_buffers
  }
}
puts "eco1_patch: [llength $patch_cells] cells added, $clear_buffers of them clear buffers"

# Check the fanout of every net that the patch touched
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[load_count $net] > $fanout_limit} { error "eco1_patch: [$net getName] drives [load_count $net] loads" }
  }
}
global_connect
write_db $build/eco1_1_patch.odb
puts "eco1_patch: written $build/eco1_1_patch.odb"

# Place the patch and the delay cells with every start cell held
place_around $start_cells
write_db $build/eco1_2_place.odb
puts "eco1_patch: written $build/eco1_2_place.odb"

# Route every net that a new cell joins
route_around [concat $patch_cells $hold_cells] $start_cells $reports eco1_patch
write_db $build/eco1_3_route.odb
puts "eco1_patch: written $build/eco1_3_route.odb"
