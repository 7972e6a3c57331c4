# Finishing

source flow/settings.tcl
# Finish the routed database, or an ECO's, under its own name
set source_checkpoint [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$build/6_eco.odb"}]
set stem $build/[expr {[info exists ::env(FINISH_STEM)] ? $::env(FINISH_STEM) : "6_final"}]
load_design $source_checkpoint
set block [ord::get_db_block]

# Fill the rows with plain filler cells. Decap cells break M1.b on this
# kit, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
puts "finish: written $stem.odb, .def and .v"

# Extract nominal parasitics with the kit's rules for the hand-off
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $stem.spef
puts "finish: written $stem.spef"
