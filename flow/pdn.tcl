# Power grid

source flow/settings.tcl
load_design $build/2_floorplan.odb

# Supply nets, the SRAMs' array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: Metal1 rails under TopMetal1 straps, which are also the block's
# supply pins. TopMetal2 stays free for the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid: the macros' supply pins run upright on Metal4, so Metal5 stripes
# cross them and climb to the TopMetal1 straps. Its halo stays inside the
# rows' cut (see sram_grid_halo), so that the rails beside an SRAM keep their
# via stacks at every strap.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_pdn.odb
