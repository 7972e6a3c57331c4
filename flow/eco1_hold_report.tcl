# Hold at the delayed endpoints

source flow/settings.tcl
load_design $build/eco1_final.odb
set ::clock_tree_built 1
read_sdc flow/repair.sdc
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Read each endpoint that the patch delayed, from its list at the start
set in [open $reports/eco1_hold_start.txt]
set out [open $reports/eco1_hold_signoff.txt w]
puts $out [format "%-60s %9s %9s %9s" endpoint start slow fast]
while {[gets $in line] >= 0} {
  lassign $line pin word start
  set figures {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin] -group_path_count 1]
    lappend figures [format %.4f [get_property [lindex $paths 0] slack]]
  }
  set line [format "%-60s %9s %9s %9s" $pin $start {*}$figures]
  puts $out $line
  puts "eco1_hold_report: $line"
}
close $in
close $out
