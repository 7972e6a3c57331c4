# Scan stitching

source flow/settings.tcl
load_design $build/4_place.odb
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

# Free the scan enable, which the functional mode holds at 0, so that
# repair sees its fanout and the shift paths
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set flop_pattern sg13g2_sdfrbpq_*
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer_master [$db findMaster sg13g2_buf_2]
set scan_enable [$block findNet scan_en]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match $flop_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
}
puts "scan: [llength $flops] scan flops"

# Find each flop's clock domain by walking forward from the test mux at
# each root, through clock gates and buffers
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_mux_([a-z0-9]+)\.u_cell$} [$inst getName] -> domain]} {
    dict set roots $domain [output_net $inst]
  }
}
puts "scan: clock roots [dict keys $roots]"

array set domain_of {}
dict for {domain root} $roots {
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match $flop_pattern $master] && $pin eq "CLK"} {
        set domain_of([$inst getName]) $domain
      } elseif {[regexp {slgcp|_buf_|_inv_} $master]} {
        lappend pending [output_net $inst]
      } elseif {![[$inst getMaster] isBlock]} {
        puts "scan: clock $domain reaches $master [$inst getName]/$pin, not followed"
      }
    }
  }
}

set unclocked 0
foreach inst $flops {
  if {![info exists domain_of([$inst getName])]} {
    incr unclocked
    puts "scan: no clock root found for [$inst getName]"
  }
}
if {$unclocked} { error "scan: $unclocked flops have no clock root" }

# Pair each synchronizer's first stage with the flop it feeds, so that the
# pair stays together in one chain and no chain ends on a first stage
proc flop_on_net {net pin} {
  global flop_pattern
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $flop_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $inst
    }
  }
  return $found
}

array set second_stage {}
array set is_second {}
set pairs 0
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  if {![regexp {\.stage1(\[\d+\])?$} [string map {\\ {}} [$net getName]]]} continue
  set next [flop_on_net $net D]
  if {[llength $next] != 1} { error "scan: first stage [$inst getName] feeds [llength $next] flops" }
  set second_stage([$inst getName]) [lindex $next 0]
  set is_second([[lindex $next 0] getName]) 1
  incr pairs
}
puts "scan: $pairs synchronizer first stages kept ahead of their second stage"

# Group the flops by domain in units: a single flop, or a first stage with
# its second stage
set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[info exists is_second($name)]} continue
  set members [list $inst]
  if {[info exists second_stage($name)]} { lappend members $second_stage($name) }
  lassign [$inst getLocation] x y
  dict lappend units $domain_of($name) [list $x $y $members]
}

# Order each domain by location: horizontal strips, walked in alternate
# directions, with the strip height chosen for the shortest path
proc serpentine {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set strips [expr {max(1, int(round(sqrt([llength $items] * $height / (3.0 * $width)))))}]
  set strip_height [expr {$height / $strips + 1}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set row {}
    foreach item $items {
      if {int(([lindex $item 1] - $bottom) / $strip_height) == $strip} { lappend row $item }
    }
    set row [lsort -integer -index 0 $row]
    if {$strip % 2} { set row [lreverse $row] }
    lappend ordered {*}$row
  }
  return $ordered
}

# Walk the domains from the lanes on the notch's east face, round the
# notch, to the core and the AHB side on the south edge
set domain_order {lane0 lane1 lane2 lane3 core hclk}
set sequence {}
foreach domain $domain_order {
  if {![dict exists $units $domain]} continue
  foreach unit [serpentine [dict get $units $domain]] {
    foreach inst [lindex $unit 2] { lappend sequence [list $inst $domain] }
  }
  puts "scan: domain $domain [llength [dict get $units $domain]] units"
}

# Cut the sequence into chains of nearly equal length. A cut within 4% of
# the ideal place moves to a domain boundary, and a cut never falls inside
# a synchronizer pair.
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set left [expr {$chain_count - $chain}]
  if {$left == 1} {
    set cut $total
  } else {
    set ideal [expr {$start + int(round(double($total - $start) / $left))}]
    set slack [expr {int(0.04 * $total / $chain_count)}]
    set cut $ideal
    for {set offset 0} {$offset <= $slack} {incr offset} {
      foreach candidate [list [expr {$ideal - $offset}] [expr {$ideal + $offset}]] {
        if {[lindex $sequence $candidate 1] ne [lindex $sequence [expr {$candidate - 1}] 1]} {
          set cut $candidate
          set offset $slack
          break
        }
      }
    }
    while {[info exists is_second([[lindex $sequence $cut 0] getName])]} { incr cut }
  }
  lappend chains [lrange $sequence $start [expr {$cut - 1}]]
  set start $cut
}

# Create a net, or return the one that already has the name
proc named_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_location {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Stitch each chain: scan_in through a port buffer, flop to flop by
# location, a lockup latch on the launching clock where the domain changes,
# and the last flop through a port buffer to scan_out
set lockups 0
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [named_net "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  place_near $buffer {*}[port_location "scan_in\[$chain\]"]
  [$buffer findITerm A] connect $input_net
  set previous_net [named_net "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous_net

  set previous_domain ""
  set previous_inst $buffer
  set domains {}
  foreach member $members {
    lassign $member inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
      lassign [$previous_inst getLocation] x y
      place_near $latch $x $y
      place_near $tie $x $y
      set tie_net [named_net "scan_lockup_high_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [dict get $roots $previous_domain]
      set previous_net [named_net "scan_lockup_out_$lockups"]
      [$latch findITerm Q] connect $previous_net
      puts $report "chain $chain lockup [$latch getName] $previous_domain -> $domain"
      incr lockups
    }
    foreach {pin net} [list SCD $previous_net SCE $scan_enable] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [named_net "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_domain $domain
    set previous_inst $inst
    if {[lindex $domains end] ne $domain} { lappend domains $domain }
    puts $report "chain $chain flop [$inst getName] $domain"
  }

  # Take scan_out off the constant that the RTL ties it to
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  $output_port disconnect
  set output_net [named_net "scan_out_port_$chain"]
  $output_port connect $output_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  place_near $buffer {*}[port_location "scan_out\[$chain\]"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net

  puts "scan: chain $chain [llength $members] flops, domains [join $domains { -> }]"
}
close $report

set lengths [lmap members $chains { llength $members }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: %d chains, %d to %d flops (%.1f%% apart), %d lockup latches" \
  $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $lockups]

# Give every constant input a tie cell of its own beside it. Synthesis
# leaves one tie cell for the whole block, whose nets reach 1,969 pins
# with a slew of 52 ns, and repair does not buffer constants.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# Share one tie cell among neighbouring SRAM pins of the same value. Each
# SRAM has about 250 tied pins (BIST, bit masks and the read port's data
# in), and the rows under its pins hold the capture registers and pin
# buffers, so legalization put 1,342 of 1,524 tie cells over 15 um from
# their pin. Their wires ran along the channel between the fold banks,
# where the address pins of both banks meet, and the global routing after
# repair overflowed there by 1 to 7 (runs/route_shared_ties.rst). A group
# is up to 8 pins of one SRAM edge within 12 um.
set shared_tie_span 12000
set shared_tie_pins 8
set ties_removed 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  foreach {cell port} [concat $tie_low $tie_high] {
    set pins {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $sram && [[[$other getInst] getMaster] getName] eq $cell} {
          lappend pins [list [[$iterm getBBox] xMin] $iterm [$other getInst]]
        }
      }
    }
    set group {}
    foreach pin [concat [lsort -integer -index 0 $pins] {{}}] {
      if {[llength $group] && ([llength $pin] == 0 || [llength $group] == $shared_tie_pins ||
                                [lindex $pin 0] - [lindex $group 0 0] > $shared_tie_span)} {
        set keep [lindex $group [expr {[llength $group] / 2}]]
        set shared [[lindex $keep 1] getNet]
        foreach member $group {
          if {$member eq $keep} continue
          set old_net [[lindex $member 1] getNet]
          [lindex $member 1] disconnect
          [lindex $member 1] connect $shared
          odb::dbInst_destroy [lindex $member 2]
          odb::dbNet_destroy $old_net
          incr ties_removed
        }
        set group {}
      }
      if {[llength $pin]} { lappend group $pin }
    }
  }
}
puts "scan: $ties_removed SRAM tie cells merged into their neighbours'"

# Buffer the scan enable and the long scan wires, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Tie the new cells to the supplies
global_connect

write_db $build/4_scan.odb
puts "scan: written $build/4_scan.odb"
