# Floorplan and scan replacement

source flow/settings.tcl

# Read the netlist
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/1_synth.v
link_design $design
set_thread_count $threads
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Remove the buffers that ABC leaves, before the size is taken
remove_buffers

# Swap every flop for its scan twin. On this kit scan_replace must run before
# the power grid exists.
scan_replace

# Hold each scan flop's enable on scan_en, and its scan input on its own
# output, until the chains are stitched after placement. No pin is left
# floating, so both modes time every flop.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  incr scan_flops
}
puts "floorplan: $scan_flops scan flops, enables on scan_en"

# Size the outline from the cells and macros
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set sram_width [expr {[$master getWidth] / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 6} {
  error "floorplan: expected 6 instances of $sram_master, found [llength $srams]"
}
set sram_area [expr {6 * $sram_width * $sram_height}]

# Take the frozen outline. It was sized at RTL freeze as the L whose core
# holds the cells and SRAMs at 53% (a 1.6:1 rectangle less a notch of a
# third of its width by half its height, on whole rows and sites); later
# RTL fills the same outline a little more.
set m $grid_margin
set row_height 3.78
set site_width 0.48
set width $frozen_die_width
set height $frozen_die_height
set notch_x [expr {$width / 3.0}]
set notch_y [expr {$height / 2.0}]
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - $notch_x * ($height - $notch_y)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, %.1f%% of the core" $cell_area $sram_area \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_x [expr {$height - $notch_y}]]

# Draw the die and core as L polygons, notch in the northwest. The margin is
# rounded up to whole sites and rows so that every core edge lies on the grid.
set mx [expr {ceil($m / $site_width) * $site_width}]
set my [expr {ceil($m / $row_height) * $row_height}]
set die [list 0 0  $width 0  $width $height  $notch_x $height  $notch_x $notch_y  0 $notch_y]
set core [list $mx $my  [expr {$width - $mx}] $my  [expr {$width - $mx}] [expr {$height - $my}] \
  [expr {$notch_x + $mx}] [expr {$height - $my}]  [expr {$notch_x + $mx}] [expr {$notch_y - $my}] \
  $mx [expr {$notch_y - $my}]]
initialize_floorplan -die_area $die -core_area $core -site $site

# Tracks, on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs by master and instance name
proc find_sram {pattern} {
  global srams
  set found {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] SRAMs match $pattern" }
  return [lindex $found 0]
}

proc place_sram {pattern x y orientation} {
  set inst [find_sram $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

set left $mx
set bottom $my
set right [expr {$width - $mx}]
set top [expr {$height - $my}]
set w $sram_width
set h $sram_height
set c $sram_channel

# Fold banks in the southwest, under lanes 2 and 3. Their pins face a shared
# channel that holds the capture registers (bank 0 mirrored, pins up).
place_sram *u_fold_bank0.u_macro $left $bottom MX
place_sram *u_fold_bank1.u_macro $left [expr {$bottom + $h + $c}] R0

# LLR RAMs in the east column beside the link pins, in two facing pairs
set east [expr {$right - $w}]
place_sram *u_llr_ram0.u_macro $east $bottom MX
place_sram *u_llr_ram1.u_macro $east [expr {$bottom + $h + $c}] R0
place_sram *u_llr_ram2.u_macro $east [expr {$top - 2 * $h - $c}] MX
place_sram *u_llr_ram3.u_macro $east [expr {$top - $h}] R0

set fold_reach [expr {$left + $w + $macro_halo - $notch_x}]
puts [format "floorplan: fold bank column reaches %.1f um east of the notch line" $fold_reach]

# Keep rows out from under the SRAMs and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Group the bits of every bus port by its base name
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index]} {
    dict lappend buses $base [list $index [$bterm getName]]
  }
}

proc port_bits {names} {
  global block buses
  set bits {}
  foreach name $names {
    if {[dict exists $buses $name]} {
      foreach entry [lsort -integer -index 0 [dict get $buses $name]] { lappend bits [lindex $entry 1] }
    } elseif {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
    } else {
      error "floorplan: no port $name"
    }
  }
  return $bits
}

# Spread bits evenly along a face from (x0 y0) to (x1 y1), each pin reaching
# into the die on the given side
set pin_depth 1.0
set pin_width 0.3
proc spread_pins {bits layer x0 y0 x1 y1 inward} {
  global pin_depth pin_width
  set count [llength $bits]
  set step [dict get {north {0 1} south {0 -1} east {1 0} west {-1 0}} $inward]
  set size [expr {[lindex $step 0] == 0 ? [list $pin_width $pin_depth] : [list $pin_depth $pin_width]}]
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {($i + 0.5) / $count}]
    set x [expr {$x0 + $fraction * ($x1 - $x0) + [lindex $step 0] * $pin_depth / 2.0}]
    set y [expr {$y0 + $fraction * ($y1 - $y0) + [lindex $step 1] * $pin_depth / 2.0}]
    place_pin -pin_name [lindex $bits $i] -layer $layer -location [list $x $y] -pin_size $size -placed_status
  }
  puts [format "floorplan: %3d pins on %s from %.1f %.1f to %.1f %.1f" $count $layer $x0 $y0 $x1 $y1]
}

proc lane_bits {lane} {
  set data [port_bits lane_data$lane]
  return [concat [lrange $data 0 15] lane_clk$lane [lrange $data 16 31]]
}

# Put a lane's pins in one group centred on its clock pin, at a pitch of
# whole routing tracks, so that its receiver and tree stay compact
proc group_lane_pins {lane layer pitch track x y face} {
  set bits [lane_bits $lane]
  set half [expr {[llength $bits] * $pitch / 2.0}]
  if {$face eq "east"} {
    set y [expr {round($y / $track) * $track}]
    spread_pins $bits $layer $x [expr {$y - $half}] $x [expr {$y + $half}] east
  } else {
    set x [expr {round($x / $track) * $track}]
    spread_pins $bits $layer [expr {$x - $half}] $y [expr {$x + $half}] $y south
  }
}

# Lanes 0 and 1 on the notch's east face, lane 1 nearer the inner corner
set face_low [expr {$notch_y + $my}]
set face_length [expr {$height - $my - $face_low}]
group_lane_pins 0 $pin_layer_horizontal $lane_pin_pitch_y 0.42 $notch_x \
  [expr {$face_low + 0.72 * $face_length}] east
group_lane_pins 1 $pin_layer_horizontal $lane_pin_pitch_y 0.42 $notch_x \
  [expr {$face_low + 0.25 * $face_length}] east

# Lanes 2 and 3 on the notch's south face, lane 2 nearer the inner corner
set face_low $mx
set face_length [expr {$notch_x - $mx - $face_low}]
group_lane_pins 2 $pin_layer_vertical $lane_pin_pitch_x 0.48 \
  [expr {$face_low + 0.72 * $face_length}] $notch_y south
group_lane_pins 3 $pin_layer_vertical $lane_pin_pitch_x 0.48 \
  [expr {$face_low + 0.25 * $face_length}] $notch_y south

# LLR link on the east edge, between the two RAM pairs
set link_low [expr {$bottom + 2 * $h + $c + $macro_halo}]
set link_high [expr {$top - 2 * $h - $c - $macro_halo}]
spread_pins [port_bits {llr_ready llr_valid llr_last llr_data}] $pin_layer_horizontal \
  $width $link_low $width $link_high west

# Test, reset and clock, then AHB, on the south edge between the SRAM columns
set south_low [expr {$left + $w + $macro_halo + 10.0}]
set south_high [expr {$east - $macro_halo - 10.0}]
set south_pins [port_bits {test_clk test_mode scan_en scan_in scan_out rst_n clk_core \
  hclk hresetn hsel htrans hwrite hsize haddr hready hwdata hrdata hreadyout hresp irq}]
spread_pins $south_pins $pin_layer_vertical $south_low 0 $south_high 0 north

# Every port must have been placed
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
  }
}

write_db $build/2_floorplan.odb
