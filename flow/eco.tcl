# Timing and electrical ECO

source flow/settings.tcl
source scripts/report_slack.tcl
source scripts/path_classes.tcl
source flow/clock_buffer.tcl
# One round: the routed database in, the repaired one out. make runs two
# rounds, the second on the first's routed wires, since the resizer judges
# its new and moved nets without parasitics (EST-0027) and their routes
# differ: in the seventh run the one round left -0.080 ns that it had seen
# met.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco"}]
load_design $build/$eco_in.odb
set ::clock_tree_built 1
read_sdc flow/repair.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the routed wires' parasitics, extracted in a session of their own
# (flow/eco_extract.tcl), because extraction drops the router's patches from
# the database in memory and the detailed router then stops on them
# (DRT-1010)
# First the slow corner's wires with a tenth more capacitance, to find the
# drivers near their limits: in the eighth run a repair buffer that this
# stage had found within its limit came out of routing at 600.1 fF against
# 600 fF.
read_spef -corner fast $build/${eco_out}_fast.spef
read_spef -corner slow $build/${eco_out}_slow_margin.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_out}_electrical_margin.txt

# Keep a list of the cells before repair, so that only new and changed
# cells move in legalization
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Upsize the driver of each pin over its slew or capacitance limit on those
# wires, where a stronger cell of the same function exists. This replaces
# the resizer's repair_design: its new buffers make nets without extracted
# wires, which the resizer then times without wire delay (EST-0027). In the
# eighth run a path through such a buffer read as met and came out of
# routing at -0.461 ns, and one repair_design round had also left seven
# capture registers over 300 fF in the seventh.
set stronger {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
}
set file [open $reports/${eco_out}_electrical_margin.txt]
set section ""
set drivers [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
  if {$section eq "fanout" || ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  if {$pin eq ""} { error "eco: no pin $name from the violation report" }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  foreach driver $pin { dict set drivers [get_full_name [get_cells -of_objects $driver]] 1 }
}
close $file
set sized 0
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {[dict exists $stronger $master]} {
    replace_cell $cell [dict get $stronger $master]
    incr sized
  }
}
puts "eco: $sized drivers of [dict size $drivers] within a tenth of a slew or capacitance limit upsized"

# In the last round, buffer the nets of those drivers where they are still
# over a limit on these pessimistic wires, inside the incremental routing so
# that the new nets are routed. Gates with no stronger cell are left by
# upsizing, and in the twenty-second run two nets round the fold channel
# read 3.1 ns of slew and 335 fF at sign-off. Every other net is held, since
# a repair of the whole design put 0.6 ns on the LLR buffer's paths in the
# twenty-third run, mostly for fanout that sign-off does not count. With
# no margin it only resized the driver of a fold channel net that the
# twenty-fourth run then read at 2.519 ns against 2.507 ns, so it repairs
# these nets to four fifths of each limit.
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND)}]
# Every round opens the incremental routing here, ahead of every new cell,
# so that the router routes each new net: clock buffers beside registers,
# made before it in the first rounds, were left open in 4 nets of release
# 1.6's second layout (twenty-sixth run).
remove_fillers
global_route -start_incremental
set rerouted_nets {}
if {$last_round} {
  # Give these SRAM pins a tie cell of their own. They share one with a
  # neighbouring pin (flow/scan_stitch.tcl), and the router joined
  # B_DIN[24] of LLR RAM 0 to the shared net through the next pin's shape,
  # which extraction does not follow: sign-off's parasitics check read the
  # net as partial in release 1.6's second layout (twenty-seventh run).
  set own_tie_pins {{u_llr_buffer.u_llr_ram0.u_macro B_DIN[24]}}
  set own_ties 0
  foreach pin $own_tie_pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    set shared [$iterm getNet]
    set tie_master ""
    foreach other [$shared getITerms] {
      if {[$other isOutputSignal]} { set tie_master [[$other getInst] getMaster] }
    }
    if {$tie_master eq "" || ![string match sg13g2_tie* [$tie_master getName]]} {
      error "eco: [join $pin /] is not on a tie net"
    }
    set output [lindex [concat $tie_low $tie_high] [expr {[lsearch [concat $tie_low $tie_high] [$tie_master getName]] + 1}]]
    set tie [odb::dbInst_create $block $tie_master "eco_tie_$own_ties"]
    set net [odb::dbNet_create $block "eco_tie_${own_ties}_net"]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm $output] connect $net
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set y [expr {[$box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + 5000 : [$macro_box yMin] - 10000}]
    $tie setLocation [$box xMin] $y
    $tie setPlacementStatus PLACED
    lappend rerouted_nets $shared $net
    incr own_ties
  }
  puts "eco: $own_ties SRAM pins given a tie cell of their own"
  set over [dict create]
  foreach name [dict keys $drivers] {
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set over [[$iterm getNet] getName] 1 }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $over [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach net $held { $net setDoNotTouch 0 }
  puts "eco: [dict size $over] nets over a limit given to repair_design"
}

# Then the slow corner's wires as sign-off scales them
read_spef -corner slow $build/${eco_out}_slow.spef
report_slack_by_clock $reports/${eco_out}_slack_before.txt eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_out}_electrical_before.txt

# Upsize the drivers of clock pins whose slew is high at the slow corner.
# Sign-off holds clock pins to 150 ps at the typical corner; in the ninth
# run a pin at 200 ps here read 172 ps there, so 170 ps here keeps under it.
set clock_slew_limit 0.17
set upsized 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] < $clock_slew_limit} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  if {[dict exists $sizes $master]} {
    replace_cell $cell [dict get $sizes $master]
    incr upsized
  }
}
puts "eco: $upsized clock buffers upsized for pin slew"

# A register that the tree builder hung on an upper tree net, whose driver
# is already the largest buffer, takes a buffer of its own beside it. In the
# ninth run such a flop, 190 um from its buf_16 and beside five leaf
# buffers, had 172 ps of clock slew at the typical corner.
set clock_nets_changed {}
set clock_buffers 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] < $clock_slew_limit} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set buffer [insert_clock_buffer [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_eco_${eco_out}_$clock_buffers" $inst]
  lappend clock_nets_changed [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
  incr clock_buffers
}
puts "eco: $clock_buffers clock buffers added beside registers for pin slew"

# Repair setup, then hold
# Setup by sizing alone, with no pin swap in the last pass either: a pin
# swap or a clone leaves nets whose extracted
# wires no longer match their pins, and the resizer then judges them
# without their wire delay. On the seventh run's database a swap on the
# worst path's long net showed -0.080 ns as +0.066 ns, and the routed
# result was -0.07 ns.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup" -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1

# Lock the cells that repair left alone, then legalize and route what changed
set locked [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    dict set locked $name $inst
  }
}
detailed_placement
foreach inst [dict values $locked] { $inst setPlacementStatus PLACED }
global_connect

# Take the wires off every net of a new, resized or moved cell, so that the
# router connects the new pins
# The hold repair legalizes by itself, and in the ninth run it moved 181
# cells that kept their master; their nets are taken too, as are the clock
# nets that changed pins above.
set touched [dict create]
foreach net [concat $clock_nets_changed $rerouted_nets] { dict set touched [$net getName] $net }
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]}]
  if {!$moved && ([$inst getPlacementStatus] ne "PLACED" || [dict exists $locked $name])} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/${eco_out}_route_drc.rpt -verbose 1

# Repair the antennas of the rerouted nets
set rounds 0
while {[check_antennas -report_file $reports/${eco_out}_antenna.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/${eco_out}_route_drc.rpt -verbose 1
  incr rounds
}
write_db $build/$eco_out.odb
puts "eco: written $build/$eco_out.odb after $rounds antenna rounds"
