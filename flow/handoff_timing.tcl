# ----------------------------------------------------------------------
# handoff_timing.tcl  Worst paths of one mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] lib flow.tcl]

set_thread_count [flow_setting FLOW_THREADS 4]

set design [flow_setting DESIGN]
set mode   [flow_setting HANDOFF_MODE]
set corner [flow_setting HANDOFF_CORNER]
set folder [flow_setting HANDOFF_DIR]
set run    $mode.$corner
file mkdir [file join $folder timing]

# One corner a session, the slices by their view of the same corner
foreach lib [flow_setting HANDOFF_LIBS_${design}_$corner] {
  read_liberty $lib
}

# The hand-off's own netlist, constraints and parasitics
read_verilog [file join $folder $design.v]
link_design $design
read_constraints [file join $folder $design.$mode.sdc]
read_spef [file join $folder ${design}_$corner.spef]

# Worst paths
set report [file join $folder timing $run.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields { slew capacitance fanout } > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

set setup [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
set hold  [sta::worst_slack -min]
set line  [format "HANDOFF %-9s %-9s %-7s setup %8.1f ps  TNS %10.1f ps  hold %7.1f ps" \
  $design $mode $corner $setup $tns $hold]
puts $line
set stream [open [file join $folder timing $run.txt] w]
puts $stream $line
close $stream
