# ----------------------------------------------------------------------
# handoff_sdc.tcl  One timing mode's constraints as sign-off reads them
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] lib flow.tcl]

set_thread_count [flow_setting FLOW_THREADS 4]

set design    [flow_setting DESIGN]
set mode      [flow_setting HANDOFF_MODE]
set corner    [flow_setting HANDOFF_CORNER]
set build_dir [flow_setting BUILD_DIR]
set sdc_out   [flow_setting HANDOFF_SDC]

# The slow corner alone. With two corners loaded the constraints are
# written without their driving cells, and sign-off's slow session picks
# the same reference register for each clock as this one.
foreach lib [flow_setting HANDOFF_LIBS_${design}_$corner] {
  read_liberty $lib
}
read_db [stage_file final odb]

# Parasitics come first, so that the budgets count from the routed tree
read_spef [stage_file final spef]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

# The written file holds every constraint with its values resolved, and
# sources nothing
write_sdc -no_timestamp $sdc_out.next
set stream [open $sdc_out.next]
set text [read $stream]
close $stream
if { [regexp -line {^\s*source\s} $text] } { flow_fail "the written constraints of $mode source another file" }
foreach command {create_clock set_driving_cell set_load set_timing_derate set_case_analysis} {
  if { ![regexp -line "^$command " $text] } { flow_fail "the written constraints of $mode have no $command" }
}
file rename -force $sdc_out.next $sdc_out
puts "HANDOFF constraints of $mode in $sdc_out"
