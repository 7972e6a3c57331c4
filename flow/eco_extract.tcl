# Extraction for the ECO

source flow/settings.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco"}]
load_design $build/$eco_in.odb

# Extract the routed wires with the kit's rules. They are nominal only, and
# sign-off takes 1.12 and 0.88 times their capacitance at the slow and fast
# corners, so the ECO reads copies scaled alike and repair keeps a margin on
# capacitance and slew.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set nominal $build/${eco_out}_nominal.spef
write_spef $nominal
exec python3 scripts/scale_spef.py $nominal 1.12 $build/${eco_out}_slow.spef
exec python3 scripts/scale_spef.py $nominal 0.88 $build/${eco_out}_fast.spef
# A tenth over the slow corner, to find drivers near their limits
exec python3 scripts/scale_spef.py $nominal 1.232 $build/${eco_out}_slow_margin.spef
puts "eco_extract: written $build/${eco_out}_slow.spef and $build/${eco_out}_fast.spef"
