# Block abstract

source flow/settings.tcl
set output $::env(VIEWS_LEF)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Subtract rectangles from rectangles, as {xMin yMin xMax yMax} lists.
# Each piece is cut into vertical slabs at the holes' edges, and slabs
# with the same free spans are joined again into one rectangle.
proc subtract_rectangles {pieces holes} {
  set result {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set clipped {}
    set xs [list $x0 $x1]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} continue
      set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
      lappend clipped $hole
      lappend xs [lindex $hole 0] [lindex $hole 2]
    }
    set xs [lsort -integer -unique $xs]
    set open [dict create]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      set covered {}
      foreach hole $clipped {
        if {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right} {
          lappend covered [list [lindex $hole 1] [lindex $hole 3]]
        }
      }
      set spans {}
      set bottom $y0
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $bottom} { lappend spans [list $bottom $low] }
        set bottom [expr {max($bottom, $high)}]
      }
      if {$bottom < $y1} { lappend spans [list $bottom $y1] }
      dict for {span start} $open {
        if {$span ni $spans} {
          lappend result [list $start [lindex $span 0] $left [lindex $span 1]]
          dict unset open $span
        }
      }
      foreach span $spans {
        if {![dict exists $open $span]} { dict set open $span $left }
      }
    }
    dict for {span start} $open {
      lappend result [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $result
}

proc inside_polygon {x y polygon} {
  set inside 0
  foreach {ax ay} [lrange $polygon 0 end-2] {bx by} [lrange $polygon 2 end] {
    if {($ay > $y) != ($by > $y) && $x < $ax + double($bx - $ax) * ($y - $ay) / ($by - $ay)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Read the die outline
set points [[$block getDieAreaPolygon] getPoints]
set polygon {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend polygon [[$points get $i] getX] [[$points get $i] getY]
}
lappend polygon {*}[lrange $polygon 0 1]
set xs [lsort -integer -unique [lmap {x y} $polygon { set x }]]
set ys [lsort -integer -unique [lmap {x y} $polygon { set y }]]
set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]

# Find the notch: the grid cells between the outline's vertices that lie
# outside it must form one rectangle at the northwest corner
set outside {}
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    if {![inside_polygon [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}] $polygon]} {
      lappend outside [list $left $bottom $right $top]
    }
  }
}
if {![llength $outside]} { error "views_lef: the die is a rectangle, with no notch" }
set notch [list \
  [tcl::mathfunc::min {*}[lmap cell $outside { lindex $cell 0 }]] \
  [tcl::mathfunc::min {*}[lmap cell $outside { lindex $cell 1 }]] \
  [tcl::mathfunc::max {*}[lmap cell $outside { lindex $cell 2 }]] \
  [tcl::mathfunc::max {*}[lmap cell $outside { lindex $cell 3 }]]]
if {[llength [subtract_rectangles [list $notch] $outside]] || [lindex $notch 0] != [lindex $box 0]
    || [lindex $notch 3] != [lindex $box 3]} {
  error "views_lef: the die outside its polygon is not one northwest rectangle: $outside"
}
set outline [subtract_rectangles [list $box] [list $notch]]
puts "views_lef: outline $box, notch $notch in DBU"

# Obstruct every routing layer up to the block's top supply layer. The
# layers above it belong to the chip.
set limits [open signoff/carabid_pcr.limits.toml]
regexp -line {^top_supply_layer = "(\w+)"} [read $limits] -> top_supply_layer
close $limits
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend obstruction_layers $layer
  }
}
puts "views_lef: obstructions on [lmap layer $obstruction_layers { $layer getName }]"

# Collect the antenna areas of the kit's cell and SRAM pins
array set gate_area {}
array set diff_area {}
foreach lef [list $cell_lef $sram_lef] {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
      set gate_area($macro/$pin) [expr {[info exists gate_area($macro/$pin)] ? $gate_area($macro/$pin) + $area : $area}]
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area]} {
      set diff_area($macro/$pin) [expr {[info exists diff_area($macro/$pin)] ? $diff_area($macro/$pin) + $area : $area}]
    }
  }
  close $file
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rectangle {box} {
  return "RECT [join [lmap value $box { microns $value }]] ;"
}

# Keep every obstruction one spacing away from the pins on its layer
array set holes {}
set pins [lmap name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] { $block findBTerm $name }]
foreach bterm $pins {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set space [$layer getSpacing]
      lappend holes([$layer getName]) [list [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
        [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]
    }
  }
}

# Write the abstract
set commit $::env(VIEWS_COMMIT)
set lef [open $output w]
puts $lef "# Abstract of $design, an L-shaped block with its northwest notch free"
puts $lef "# Written by flow/views_lef.tcl from [file tail $::env(VIEWS_DB)] at commit $commit"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [expr {[lindex $box 2] - [lindex $box 0]}]] BY [microns [expr {[lindex $box 3] - [lindex $box 1]}]] ;"

# Write the pins with their shapes and the antenna areas behind them
foreach bterm $pins {
  set use [$bterm getSigType]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  if {$use eq "SIGNAL" || $use eq "CLOCK"} {
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [info exists gate_area($key)]} { set gate [expr {$gate + $gate_area($key)}] }
      if {[info exists diff_area($key)]} { set diff [expr {$diff + $diff_area($key)}] }
    }
    if {$diff > 0} { puts $lef "    ANTENNADIFFAREA [format %.4f $diff] ;" }
    if {$gate > 0} {
      puts $lef "    ANTENNAMODEL OXIDE1 ;"
      puts $lef "    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
  }
  puts $lef "    PORT"
  set previous ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ne $previous} { puts $lef "      LAYER $layer ;" }
      set previous $layer
      puts $lef "        [rectangle [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]"
    }
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
}

# Write the outline on the overlap layer and the obstructions, none of
# them in the notch
puts $lef "  OBS"
puts $lef "    LAYER OVERLAP ;"
foreach piece $outline { puts $lef "      [rectangle $piece]" }
set counts {}
foreach layer $obstruction_layers {
  set name [$layer getName]
  set pieces [subtract_rectangles $outline [expr {[info exists holes($name)] ? $holes($name) : {}}]]
  puts $lef "    LAYER $name ;"
  foreach piece $pieces { puts $lef "      [rectangle $piece]" }
  lappend counts "$name [llength $pieces]"
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views_lef: [llength $pins] pins, obstruction rectangles [join $counts {, }]"
puts "views_lef: written $output"
