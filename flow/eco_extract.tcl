# Extraction for the ECO

source flow/settings.tcl
load_design $build/6_route.odb

# Extract the routed wires with the kit's rules. They are nominal only, and
# sign-off takes 1.12 and 0.88 times their capacitance at the slow and fast
# corners, so the ECO reads copies scaled alike and repair keeps a margin on
# capacitance and slew.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set nominal $build/6_eco_nominal.spef
write_spef $nominal
exec python3 scripts/scale_spef.py $nominal 1.12 $build/6_eco_slow.spef
exec python3 scripts/scale_spef.py $nominal 0.88 $build/6_eco_fast.spef
puts "eco_extract: written $build/6_eco_slow.spef and $build/6_eco_fast.spef"
