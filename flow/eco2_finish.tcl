# ID version finishing

# Write the spliced database under the ECO's name with its DEF, netlist and
# nominal parasitics. The fill is ECO 1's and stays in place, so no filler
# step runs here.
source flow/settings.tcl
source scripts/report_slack.tcl
load_design $build/eco2_2_route.odb
set ::clock_tree_built 1
read_sdc flow/repair.sdc
set stem $build/eco2_final
check_placement -verbose

write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
puts "eco2_finish: written $stem.odb, .def and .v"

# Extract nominal parasitics, and time the layout on them scaled to the
# corners as sign-off scales them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stem.spef
exec python3 scripts/scale_spef.py $stem.spef 1.12 ${stem}_slow.spef
exec python3 scripts/scale_spef.py $stem.spef 0.88 ${stem}_fast.spef
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
report_slack_by_clock $reports/eco2_slack_final.txt eco2_finish
puts "eco2_finish: written $stem.spef"
