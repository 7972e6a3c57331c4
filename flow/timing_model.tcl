# Timing model for the chip

source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set output $::env(MODEL_LIB)

# Load one corner only, since with several loaded the fast view takes the
# slow clock-to-output
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
read_db $::env(MODEL_DB)

# Read the constraints without the ports' driving cells, which the chip's
# own drivers replace; kept in, they add their delay to every arc
set commit $::env(VIEWS_COMMIT)
set filtered $build/timing_model_${mode}_$corner.sdc
set source [open $::env(MODEL_SDC) r]
set target [open $filtered w]
puts $target "# [file tail $::env(MODEL_SDC)] without set_driving_cell, for the timing model"
puts $target "# Written by flow/timing_model.tcl at commit $commit"
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $filtered

read_spef $::env(MODEL_SPEF)
report_parasitic_annotation
set raw $output.raw
write_timing_model -library_name carabid_pcr_${mode}_$corner -cell_name $design $raw
puts "timing_model: $mode mode, $corner corner modelled"

# Turn the supply ports into power and ground pins at the corner's voltage
set file [open $raw]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set type primary_power; set level $voltage }
    GROUND { set type primary_ground; set level 0.0 }
    default { continue }
  }
  set pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
  if {![regsub "pin\\(\"$name\"\\) \{\[^\{\}\]*\}" $text $pin text]} {
    error "timing_model: no pin $name in the model"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(nom_voltage\s*:\s*[\d.]+;\n)} $text "\\1$maps" text

# Write the model with its origin in the first lines
regsub {comment\s*:\s*"";} $text "comment : \"$design, $mode mode, $corner corner, flow/timing_model.tcl at commit $commit\";" text
set file [open $output w]
puts $file "/* Timing model of $design in the $mode mode at the $corner corner, with [file tail $::env(MODEL_SPEF)]"
puts $file "   Written by flow/timing_model.tcl from [file tail $::env(MODEL_DB)] at commit $commit */"
puts -nonewline $file $text
close $file
file delete $raw
puts "timing_model: written $output"
