# Counter clear repair

source flow/settings.tcl
source scripts/report_slack.tcl
source flow/eco1_steps.tcl
load_design $build/eco1_3_route.odb
set ::clock_tree_built 1
read_sdc flow/repair.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Time the routed patch on its own extraction, scaled to each corner
read_spef -corner slow $build/eco1_4_repair_slow.spef
read_spef -corner fast $build/eco1_4_repair_fast.spef
report_slack_by_clock $reports/eco1_slack_routed.txt eco1_repair

# Report setup misses for the record; the patch has no cell to resize
set misses [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
foreach path $misses {
  puts "eco1_repair: setup misses at [get_full_name [get_property $path endpoint]] by [format %.3f [get_property $path slack]] ns"
}

# Delay the endpoints that the new routes left under the hold margin
global_route -start_incremental
set start_cells [cell_status]
set hold_cells [insert_hold_delays $reports/eco1_hold_routed.txt eco1_repair]
if {[llength $hold_cells] > 0} {
  place_around $start_cells
  route_around $hold_cells $start_cells $reports eco1_repair
} else {
  global_route -end_incremental
}
write_db $build/eco1_4_repair.odb
puts "eco1_repair: written $build/eco1_4_repair.odb with [llength $hold_cells] hold delay cells"
