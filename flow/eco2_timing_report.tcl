# ID version timing

# Read a layout with sign-off's parasitics: slack by clock, and the worst
# setup and hold paths into the two read data registers and through each
# pin that the patch joined
source flow/settings.tcl
source scripts/report_slack.tcl
set stage $::env(TIMING_STAGE)
load_design $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc flow/repair.sdc
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_slack_by_clock $reports/eco2_slack_$stage.txt eco2_timing

set points [list "u_csr.bus_rdata\\\[0\\\]\$_DFFE_PN0P_/D" "u_csr.bus_rdata\\\[1\\\]\$_DFFE_PN0P_/D"]
foreach name {place16787/A place16482/A spare_14_12/X spare_4_12/X spare_4_2/Y spare_4_5/Y} { lappend points $name }
set out [open $reports/eco2_paths_$stage.txt w]
puts $out [format "%-40s %9s %9s %9s %9s" pin "setup" "" "hold" ""]
puts $out [format "%-40s %9s %9s %9s %9s" "" slow fast slow fast]
foreach name $points {
  set pin [get_pins $name]
  if {$pin eq ""} { error "eco2_timing: no pin $name" }
  set figures {}
  foreach side {max min} {
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay $side -corner $corner -through $pin -group_path_count 1]
      lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
  }
  set line [format "%-40s %9s %9s %9s %9s" $name {*}$figures]
  puts $out $line
  puts "eco2_timing: $stage $line"
}
close $out
