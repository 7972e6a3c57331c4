# Clock trees

source flow/settings.tcl
load_design $build/4_scan.odb
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

# Build one tree for each domain, from its test mux. The kit's fanout
# limit of 8 binds the clock nets too, so clusters hold 8 sinks at most.
# Buffers 300 um apart cut the insertion delay by about 0.3 ns against
# 100 um, since each extra stage costs 0.12 ns at the slow corner.
# Non-default rules are left off, because repair after the tree stops on
# them (ODB-0445).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 300 \
  -apply_ndr none \
  -repair_clock_nets
report_cts -out_file $reports/cts.txt

# Split each clock net over the fanout limit into groups by location, each
# behind a buffer at its centre. The tree builder leaves a root with more
# than 8 loads where its buffers are far apart and its sinks are not. Split
# a net of flops that lie over 150 um apart (half perimeter) in two as well,
# since its far flops miss the 150 ps slew limit at the typical corner, as
# the capture registers along an SRAM channel did. Nets of the tree's delay
# buffers and clock gates stay whole: split, they added a stage to their
# branch, and clk_core's skew reached 0.825 ns in the fifth run.
proc split_clock_fanout {limit span_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[llength $loads] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0}]
    set height [expr {[llength $loads] ? [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set leaf 1
    foreach load $loads {
      if {![string match sg13g2_sdf* [[[[lindex $load 2] getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {$groups < 2 && $leaf && [llength $loads] > 1 && $width + $height > $span_limit} { set groups 2 }
    if {$groups < 2} continue
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set name "clkbuf_split_${splits}_[string map {\\ {} [ _ ] _} [$net getName]]"
      set buffer [odb::dbInst_create $block $master $name]
      # Name the net apart from the buffer: a Verilog netlist with a wire and
      # an instance of one name does not read back
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      incr splits
    }
    puts "cts: net [$net getName] split from [llength $loads] loads into $groups groups"
  }
  return $splits
}
puts "cts: [split_clock_fanout 8 [expr {150 * [[ord::get_db_block] getDefUnits]}]] buffers added for the fanout limit and for sinks over 150 um apart"

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Read the repair constraints with propagated clocks, so that the port
# budgets count from the tree's mean arrival, and the shift paths are
# repaired with the functional ones
set ::clock_tree_built 1
read_sdc flow/repair.sdc
estimate_parasitics -placement

# Delay each clock gate's branch to the free tree's mean arrival
source flow/clock_buffer.tcl
source flow/balance_gates.tcl
puts "cts: [balance_gated_branches clk_core 4] buffers added ahead of clock gates"
detailed_placement
estimate_parasitics -placement
puts "cts: before repair, setup [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
report_clock_skew > $reports/cts_skew_before_repair.txt

# Repair setup, then hold at both corners. Rebuffering is left out of the
# setup moves, because it strung 30 single buffers on a FIFO read path and
# then failed on it. Hold repair keeps 0.3 ns of setup slack: mode shift's
# hold on the crossings shares paths with their 6 ns functional bound, and
# without it the FIFO read data missed that bound by 0.96 ns.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -max_buffer_percent 20
detailed_placement
check_placement -verbose

# Tie the new cells to the supplies
global_connect

write_db $build/5_cts.odb
puts "cts: written $build/5_cts.odb"

# Report slack by clock at each corner
estimate_parasitics -placement
source scripts/report_slack.tcl
report_slack_by_clock $reports/cts_slack.txt cts
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} > $reports/cts_hold_paths.txt
report_design_area
