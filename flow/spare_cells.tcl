# Spare cells

proc spare_row_spans {} {
  # Rows by their lower edge: a list of x spans and orientations for each
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

proc spare_span_free {spans boxes x0 x1 y row_height} {
  # True where the row at y holds x0 to x1 and no listed box is in the way
  if {![dict exists $spans $y]} { return 0 }
  set inside 0
  foreach span [dict get $spans $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
  }
  if {!$inside} { return 0 }
  set y1 [expr {$y + $row_height}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

proc insert_spare_cells {keep_clear} {
  global spare_pitch spare_logic spare_ties spare_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set spans [spare_row_spans]

  # Keep the cells that the placement plan fixed clear by two sites
  set boxes {}
  foreach inst $keep_clear {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 2 * $site}] [$box yMin] [expr {[$box xMax] + 2 * $site}] [$box yMax]]
  }

  # Split the cluster into two rows of about equal width, a tie cell first
  # in each
  set masters {}
  foreach name [concat $spare_ties $spare_logic] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare_cells: no master $name" }
    lappend masters $master
  }
  set total 0
  foreach master $masters { incr total [$master getWidth] }
  set rows {{} {}}
  set widths {0 0}
  set ties [lrange $masters 0 [expr {[llength $spare_ties] - 1}]]
  set logic [lrange $masters [llength $spare_ties] end]
  foreach master [concat $ties $logic] {
    set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $r [concat [lindex $rows $r] [list $master]]
    lset widths $r [expr {[lindex $widths $r] + [$master getWidth]}]
  }
  set cluster_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

  # Grid points at the centers of equal tiles of the core's bounding box,
  # as many as make a tile no larger than the pitch
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
  set step_x [expr {[$core dx] / $columns}]
  set step_y [expr {[$core dy] / $lines}]
  set reach [expr {min($step_x, $step_y) / 2}]
  set clusters 0
  set cells 0
  set left_out 0
  set all_instances {}
  set all_nets {}
  for {set line 0} {$line < $lines} {incr line} {
    set gy [expr {[$core yMin] + $step_y / 2 + $line * $step_y}]
    for {set column 0} {$column < $columns} {incr column} {
      set gx [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
      # Nearest free spot: two rows from y, the cluster's width from x
      set base_y [expr {[$core yMin] + ($gy - [$core yMin]) / $row_height * $row_height}]
      set base_x [expr {[$core xMin] + ($gx - [$core xMin]) / $site * $site}]
      set found ""
      for {set step 0} {$step * 2 * $site <= $reach && $found eq ""} {incr step} {
        foreach dy [list 0 [expr {-$row_height}] $row_height] {
          foreach dx [list [expr {$step * 2 * $site}] [expr {-$step * 2 * $site}]] {
            if {$found ne ""} break
            set x [expr {$base_x + $dx}]
            set y [expr {$base_y + $dy}]
            for {set ring 0} {$ring * $row_height <= $reach && $found eq ""} {incr ring} {
              foreach sign {1 -1} {
                set yy [expr {$y + $sign * $ring * $row_height}]
                if {$found eq "" &&
                    [spare_span_free $spans $boxes $x [expr {$x + $cluster_width}] $yy $row_height] &&
                    [spare_span_free $spans $boxes $x [expr {$x + $cluster_width}] [expr {$yy + $row_height}] $row_height]} {
                  set found [list $x $yy]
                }
              }
            }
          }
        }
      }
      if {$found eq ""} {
        incr left_out
        continue
      }
      lassign $found x y

      # Make the cells, tie their inputs, and fix them in place
      set tie_nets {}
      set tie_loads {}
      set instances {}
      set i 0
      foreach row_masters $rows row_y [list $y [expr {$y + $row_height}]] {
        set cx $x
        foreach master $row_masters {
          set inst [odb::dbInst_create $block $master "spare_${clusters}_$i"]
          incr i
          foreach span [dict get $spans $row_y] {
            if {$cx >= [lindex $span 0] && $cx < [lindex $span 1]} { $inst setOrient [lindex $span 2] }
          }
          $inst setLocation $cx $row_y
          $inst setPlacementStatus FIRM
          lappend instances $inst
          incr cx [$master getWidth]
          if {[lsearch -exact $spare_ties [$master getName]] >= 0} {
            set net [odb::dbNet_create $block "spare_${clusters}_tie[llength $tie_nets]"]
            foreach mterm [$master getMTerms] {
              if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
              }
            }
            lappend tie_nets $net
            lappend tie_loads 0
          }
        }
      }
      foreach inst $instances {
        if {[lsearch -exact $spare_ties [[$inst getMaster] getName]] >= 0} continue
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
          set t 0
          while {$t < [llength $tie_nets] && [lindex $tie_loads $t] >= $spare_tie_fanout} { incr t }
          if {$t == [llength $tie_nets]} { error "spare_cells: more inputs than the ties may drive" }
          [$inst findITerm [$mterm getName]] connect [lindex $tie_nets $t]
          lset tie_loads $t [expr {[lindex $tie_loads $t] + 1}]
        }
      }
      lappend all_instances {*}$instances
      lappend all_nets {*}$tie_nets
      incr clusters
      incr cells [llength $instances]
    }
  }
  # Supplies, then dont_touch: odb refuses to connect a dont_touch cell or
  # net, and global connection skips it
  global_connect
  foreach inst $all_instances { $inst setDoNotTouch 1 }
  foreach net $all_nets { $net setDoNotTouch 1 }
  puts "spare_cells: $cells spare cells in $clusters clusters of [llength $masters], $left_out grid points left out"
  return $clusters
}
