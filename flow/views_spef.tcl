# Parasitics for the chip

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set corner_name $::env(VIEWS_CORNER_NAME)
set database $::env(VIEWS_DB)
set output $::env(VIEWS_SPEF)
set signoff_dir $::env(VIEWS_SIGNOFF)

# Take sign-off's extraction only when its report lists this very database
# among its inputs; an older run's parasitics would belong to another layout
set signoff_spef $signoff_dir/parasitics/$corner_name.spef
set hash [lindex [exec sha256sum $database] 0]
set judged 0
if {[file exists $signoff_dir/report.json] && [file exists $signoff_spef]} {
  set report [open $signoff_dir/report.json]
  set judged [expr {[string first "\"$hash\"" [read $report]] >= 0}]
  close $report
}

if {$judged} {
  set source $signoff_spef
  set origin [list \
    "Sign-off's extraction of [file tail $database] (sha256 [string range $hash 0 15]), from $signoff_spef"]
  puts "views_spef: $corner corner from sign-off's $signoff_spef"
} else {
  # Extract at nominal RC with the kit's reference rules. The kit's minimum
  # and maximum rule files come from open tools, are not its default, and
  # read far above the reference, so both corners take the nominal set.
  set rules $platform/IHP_rcx_patterns.rules
  puts "views_spef: sign-off has not judged [file tail $database], extracting with $rules"
  read_db $database
  set_thread_count $threads
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  set source $output.extracted
  write_spef $source
  set origin [list \
    "The flow's own extraction of [file tail $database] at nominal RC, with the kit's reference rules" \
    "[file tail $rules], which have no corners, so the slow and fast files hold the same parasitics." \
    "Sign-off's report at $signoff_dir does not list this database."]
}

# Write the header as SPEF comments, then the parasitics
set target [open $output w]
puts $target "// Parasitics of $design at the $corner corner ($corner_name)"
foreach line $origin { puts $target "// $line" }
puts $target "// Written by flow/views_spef.tcl at commit $::env(VIEWS_COMMIT)"
set parasitics [open $source]
fcopy $parasitics $target
close $parasitics
close $target
if {!$judged} { file delete $source }
puts "views_spef: written $output"
