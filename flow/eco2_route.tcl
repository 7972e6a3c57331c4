# ID version routes on the lower metals

# The router moves the wires of neighbours and clock trunks too, even when
# they are marked FIXED, which would change masks that the patch does not
# need. This session therefore reads the patched layout from DEF, turns
# every other net's wires into special wires that the router cannot move,
# and routes only the changed nets, on the layers below. Their new wires
# are then copied into the patched database by flow/eco2_splice.py.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/eco2_1_patch.def

# Route at a fixed thread count, since the router's result follows it, so
# that every build of the ECO gives the same wires
set_thread_count 4
set block [ord::get_db_block]
set bottom_layer Metal2
set top_layer Metal3

set routed [dict create]
set in [open $reports/eco2_nets.txt]
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2_route: no net $name" }
  dict set routed $name $net
}
close $in

# Hold every other net: its path shapes become special boxes
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { error "eco2_route: [$net getName] has a block via" }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
# Hold the router's patches too, which the path shapes leave out
set tech [[ord::get_db] getTech]
puts [exec python3 flow/eco2_def.py $build/eco2_1_patch.def $build/eco2_held_patches.txt]
set in [open $build/eco2_held_patches.txt]
set patches 0
while {[gets $in line] >= 0} {
  lassign [split $line " "] name layer x1 y1 x2 y2
  if {[dict exists $routed $name]} { error "eco2_route: changed net $name still has a patch" }
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  if {$net eq "NULL" || $swire eq ""} { error "eco2_route: no held net $name for a patch" }
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $in
puts "eco2_route: $held nets held as $boxes special boxes and $patches patches, [dict size $routed] to route on $bottom_layer to $top_layer"

# Route the changed nets alone
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 1

# Repair no antenna with diodes, which would change the base layers
set violations [check_antennas -report_file $reports/eco2_antenna.txt]
puts "eco2_route: check_antennas reports $violations nets"
# The DEF gives the offsets of the router's patches, which the database's
# scripting interface does not return
write_db $build/eco2_route_scratch.odb
write_def $build/eco2_route_scratch.def
puts "eco2_route: written $build/eco2_route_scratch.odb and .def"
