# ID version patch on spare cells

source flow/settings.tcl
source scripts/report_slack.tcl
load_design $::env(ECO_START)
set ::clock_tree_built 1
read_sdc flow/repair.sdc
set block [ord::get_db_block]

# Time ECO 1's layout on sign-off's parasitics
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_slack_by_clock $reports/eco2_slack_start.txt eco2_patch

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco2_patch: no cell $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco2_patch: no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco2_patch: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco2_patch: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco2_patch: [$inst getName] is $master, not $pattern"
  }
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# Trace each read data bit from its register back to the buffer that
# carries the new value to the register's load gate. The load gate is
# D = Q & hold | value, and the value is the read data whenever the read
# load condition holds, since hold is then 0.
foreach bit {0 1} {
  set flop [find_inst "u_csr.bus_rdata\\\[$bit\\\]\$_DFFE_PN0P_"]
  set load_gate($bit) [driver [pin_net $flop D]]
  expect_master $load_gate($bit) sg13g2_a21o_*
  set value_buffer($bit) [driver [pin_net $load_gate($bit) B1]]
  expect_master $value_buffer($bit) sg13g2_buf_*
  set value($bit) [pin_net $value_buffer($bit) A]
  set value_gate($bit) [driver $value($bit)]
  expect_master $value_gate($bit) sg13g2_a21oi_*
}

# The value gate of bit 0 reads the read load condition on A2:
# state EXECUTE, a read, and no fold bank address
set read_load [pin_net $value_gate(0) A2]

# The global page (addr[11:6] == 0) and word 0 of it (addr[5:2] == 0),
# both decoded by release 1.3's read multiplexer. Their nets are checked by
# driver below; equivalence with the patched RTL proves their function.
set global_page [find_net net18399]
expect_master [driver $global_page] sg13g2_buf_*
expect_master [driver [pin_net [driver $global_page] A]] sg13g2_nor2_*
set word_zero [find_net _002020_]
expect_master [driver $word_zero] sg13g2_nor2_*
if {[string map {\\ ""} [[pin_net [driver $word_zero] A] getName]] ne "fold_rd_bin\[3\]"} {
  error "eco2_patch: [$word_zero getName] does not decode addr\[5\]"
}

# Spares: the AND-OR of the cluster beside the decode, and the AND-OR,
# AND-OR-invert and inverter of the cluster beside the value gates. The
# first AND-OR keeps B1 on its tie-low, so that it serves as an AND gate.
set id_gate [find_inst spare_14_12]
set bit1_gate [find_inst spare_4_12]
set bit0_inv [find_inst spare_4_2]
set bit0_gate [find_inst spare_4_5]
expect_master $id_gate sg13g2_a21o_1
expect_master $bit1_gate sg13g2_a21o_1
expect_master $bit0_inv sg13g2_inv_2
expect_master $bit0_gate sg13g2_a21oi_1
set spares [list $id_gate $bit1_gate $bit0_inv $bit0_gate]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco2_patch: spare [$inst getName] already drives [[$iterm getNet] getName]"
    }
  }
}

# Join a pin to a net, taking a spare's pin off its tie first. Spares and
# their ties are kept from the repair tools by dont_touch, which also bars
# these edits, so it is lifted for each edit and set again.
set touched [dict create]
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$tie ne "NULL"} {
    if {![string match spare_*_tie* [$tie getName]]} {
      error "eco2_patch: [$inst getName]/$pin is on [$tie getName], not on a spare tie"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    dict set ::touched [$tie getName] $tie
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set ::touched [$net getName] $net
}

proc add_net {name} {
  set net [odb::dbNet_create $::block eco2_$name]
  dict set ::touched [$net getName] $net
  return $net
}

# Decode the ID read: global page and word 0
set id_word [add_net id_word]
join_pin $id_gate A1 $global_page
join_pin $id_gate A2 $word_zero
join_pin $id_gate X $id_word

# Set bit 1 on an ID read: value | read_load & id_word
set bit1_value [add_net id_bit1]
[$value_buffer(1) findITerm A] disconnect
join_pin $bit1_gate A1 $read_load
join_pin $bit1_gate A2 $id_word
join_pin $bit1_gate B1 $value(1)
join_pin $bit1_gate X $bit1_value
join_pin $value_buffer(1) A $bit1_value

# Clear bit 0 on an ID read: value & !(read_load & id_word)
set bit0_value_n [add_net id_bit0_n]
set bit0_value [add_net id_bit0]
[$value_buffer(0) findITerm A] disconnect
join_pin $bit0_inv A $value(0)
join_pin $bit0_inv Y $bit0_value_n
join_pin $bit0_gate A1 $read_load
join_pin $bit0_gate A2 $id_word
join_pin $bit0_gate B1 $bit0_value_n
join_pin $bit0_gate Y $bit0_value
join_pin $value_buffer(0) A $bit0_value

# Keep every net within the fanout limit
dict for {name net} $touched {
  if {[load_count $net] > 8} { error "eco2_patch: $name has [load_count $net] loads" }
}

# Report the spares used, with their distance from the logic that they join
set out [open $reports/eco2_spares.txt w]
foreach {inst joins} [list $id_gate [driver $word_zero] $bit1_gate $value_gate(1) \
                        $bit0_inv $value_gate(0) $bit0_gate $value_buffer(0)] {
  set a [$inst getBBox]
  set b [$joins getBBox]
  set dx [expr {([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2}]
  set dy [expr {([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
  set distance [expr {(abs($dx) + abs($dy)) / double([$block getDefUnits])}]
  set line [format "%-12s %-16s beside %-12s %7.1f um" [$inst getName] [[$inst getMaster] getName] [$joins getName] $distance]
  puts $out $line
  puts "eco2_patch: $line"
}
close $out

# Take the wires off every changed net, and list them for the router
set out [open $reports/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $out $name
}
close $out
puts "eco2_patch: [dict size $touched] nets to route"

write_db $build/eco2_1_patch.odb
write_def $build/eco2_1_patch.def
puts "eco2_patch: written $build/eco2_1_patch.odb and .def"
