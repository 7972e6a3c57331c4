# Port position table

# Read the layout
set layout $::env(LAYOUT_DB)
set table_file $::env(PORT_TABLE)
if {![file exists $layout]} { error "port_table: no layout $layout" }
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Convert database units to um
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Read the outline
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend points [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
puts [format "port_table: outline of %d corners in a %.2f x %.2f um box" [llength $points] $width $height]

# Name each edge by its outward side
# Edges on the bounding box are the block's edges. An edge inside it is a
# face of the notch, named for the notch's side that it forms, so an edge
# that faces west is the notch's east face.
set area 0.0
foreach p $points q [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set area [expr {$area + [lindex $p 0] * [lindex $q 1] - [lindex $q 0] * [lindex $p 1]}]
}
set turn [expr {$area < 0 ? 1 : -1}]
set edges {}
foreach p $points q [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $p x0 y0
  lassign $q x1 y1
  set normal_x [expr {$turn * ($y0 - $y1)}]
  set normal_y [expr {$turn * ($x1 - $x0)}]
  if {$normal_x < 0} {
    set side west
    set opposite east
  } elseif {$normal_x > 0} {
    set side east
    set opposite west
  } elseif {$normal_y < 0} {
    set side south
    set opposite north
  } else {
    set side north
    set opposite south
  }
  set outer [expr {($x0 == $x1 && ($x0 == 0 || $x0 == $width)) || ($y0 == $y1 && ($y0 == 0 || $y0 == $height))}]
  set face [expr {$outer ? "$side edge" : "notch $opposite face"}]
  lappend edges [list $face $x0 $y0 $x1 $y1]
}

# Find the edge that a pin's box sits on
proc face_of {box} {
  global edges
  lassign $box left bottom right top
  set middle_x [expr {($left + $right) / 2.0}]
  set middle_y [expr {($bottom + $top) / 2.0}]
  foreach edge $edges {
    lassign $edge face x0 y0 x1 y1
    if {$x0 == $x1 && ($left == $x0 || $right == $x0)
        && $middle_y >= min($y0, $y1) && $middle_y <= max($y0, $y1)} {
      return [list $face [expr {$right - $left}] [expr {$top - $bottom}] $middle_y]
    }
    if {$y0 == $y1 && ($bottom == $y0 || $top == $y0)
        && $middle_x >= min($x0, $x1) && $middle_x <= max($x0, $x1)} {
      return [list $face [expr {$top - $bottom}] [expr {$right - $left}] $middle_x]
    }
  }
  return ""
}

# Collect the signal pins
set pins {}
set sizes {}
set supply_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getDY] <= [$box getDX]} { error "port_table: $name has a shape that is no upright strap" }
        lappend supply_boxes [list $name [[$box getTechLayer] getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    continue
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rectangle [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set found [face_of $rectangle]
      if {$found eq ""} { error "port_table: $name does not sit on the outline" }
      lassign $found face depth along position
      lappend sizes [format "%.2f um along the edge and %.2f um deep" $along $depth]
      lappend pins [list $face $position $name $direction [[$box getTechLayer] getName] \
        [expr {([lindex $rectangle 0] + [lindex $rectangle 2]) / 2.0}] \
        [expr {([lindex $rectangle 1] + [lindex $rectangle 3]) / 2.0}]]
    }
  }
}
set sizes [lsort -unique $sizes]

# Order the pins by face, in the order of the outline, then along it
set face_order {}
foreach edge $edges {
  if {[lindex $edge 0] ni $face_order} { lappend face_order [lindex $edge 0] }
}
set pins [lsort -real -index 1 $pins]
set pins [lsort -integer -index 0 [lmap pin $pins { linsert $pin 0 [lsearch $face_order [lindex $pin 0]] }]]
set pins [lmap pin $pins { lrange $pin 1 end }]
foreach face $face_order {
  set count [llength [lsearch -all -index 0 $pins $face]]
  if {$count} { puts "port_table: $count pins on the $face" }
}

# Group the supply straps by net, layer, width and span
set groups [dict create]
foreach box $supply_boxes {
  lassign $box net layer left bottom right top
  set key [list $net $layer [format %.2f [expr {$right - $left}]] [format %.2f $bottom] [format %.2f $top]]
  dict lappend groups $key [expr {($left + $right) / 2.0}]
}

# Write a simple table
proc table {out columns rows} {
  set widths {}
  foreach column $columns {
    set size [string length $column]
    foreach row $rows { set size [expr {max($size, [string length [lindex $row [llength $widths]]])}] }
    lappend widths $size
  }
  set rule [join [lmap size $widths { string repeat = $size }] "  "]
  puts $out $rule
  puts $out [string trimright [join [lmap column $columns size $widths { format %-*s $size $column }] "  "]]
  puts $out $rule
  foreach row $rows {
    puts $out [string trimright [join [lmap cell $row size $widths { format %-*s $size $cell }] "  "]]
  }
  puts $out $rule
}

# Say where the tables come from
set out [open $table_file w]
puts $out ".. Generated by scripts/port_table.tcl from the layout $layout."
puts $out ".. Do not edit. Run scripts/port_table.tcl again on a new layout."
puts $out ""
puts $out "The tables below were generated from the layout ``$layout``."
puts $out "Coordinates are in um from the lower left corner of the bounding box."
puts $out ""

# Outline
puts $out "Outline"
puts $out "~~~~~~~"
puts $out ""
set corner 0
table $out {Corner X Y} [lmap p $points { list [incr corner] [format %.2f [lindex $p 0]] [format %.2f [lindex $p 1]] }]
puts $out ""
set faces [lmap edge $edges {
  lassign $edge face x0 y0 x1 y1
  list $face [format "%.2f, %.2f" $x0 $y0] [format "%.2f, %.2f" $x1 $y1] \
    [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}]
table $out {Edge From To Length} $faces
puts $out ""

# Signal pins
puts $out "Signal pins"
puts $out "~~~~~~~~~~~"
puts $out ""
puts $out "Every signal pin is a rectangle at the outline, [join $sizes {, or }]."
puts $out "X and Y give its center."
puts $out ""
table $out {Port Direction Face Layer X Y} [lmap pin $pins {
  lassign $pin face position name direction layer x y
  list "``$name``" $direction $face $layer [format %.3f $x] [format %.3f $y]
}]
puts $out ""

# Supply pins
puts $out "Supply pins"
puts $out "~~~~~~~~~~~"
puts $out ""
puts $out "Each supply pin is a set of upright straps, X giving their centers."
puts $out ""
set rows {}
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key net layer strap_width bottom top
  set centers [lsort -real [dict get $groups $key]]
  set steps [lsort -unique [lmap a [lrange $centers 0 end-1] b [lrange $centers 1 end] { format %.2f [expr {$b - $a}] }]]
  if {[llength $centers] > 2 && [llength $steps] == 1} {
    set where [format "%.2f to %.2f, every %s" [lindex $centers 0] [lindex $centers end] $steps]
  } else {
    set where [join [lmap x $centers { format %.2f $x }] ", "]
  }
  lappend rows [list "``$net``" $layer [llength $centers] $strap_width "$bottom to $top" $where]
  puts "port_table: $net on $layer, $strap_width um wide, Y $bottom to $top, [llength $centers] at X $where"
}
table $out {Net Layer Straps Width Y X} $rows
close $out
puts "port_table: [llength $pins] signal pins written to $table_file"
