# Synthesis

yosys -import
source flow/settings.tcl

# Read the kit cells as black boxes
foreach lib $slow_libs { read_liberty -lib $lib }

# Elaborate, one module for each instance
read_slang {*}$::env(RTL_FILES) --top $design -G FIFO_DEPTH=$::env(FIFO_DEPTH) --keep-hierarchy --ignore-assertions
hierarchy -check -top $design

# Keep the units apart until the count, and fold everything below them in
set units [tee -q -s result.string select -list-mod $design/* %M]
foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit }
flatten
tee -q -o $reports/synth_units.txt select -list-mod $design/* %M

# Map to generic logic
synth -top $design -run :fine -booth -extra-map +/choices/kogge-stone.v
opt -purge
synth -top $design -run fine:check -extra-map +/choices/kogge-stone.v
renames -wire

# Map registers and logic to the kit
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell $synth_driver"
puts $constr "set_load $synth_load_ff"
close $constr
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use
opt
setundef -zero
abc -liberty [lindex $slow_libs 0] {*}$dont_use -D $synth_period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -constr $build/abc.constr
opt_clean -purge

# Count cells by unit before flattening
source scripts/cell_count.tcl

# Flatten and write the netlist
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top $design
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty [lindex $slow_libs 0] -liberty [lindex $slow_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
