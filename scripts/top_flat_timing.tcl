# ----------------------------------------------------------------------
# top_flat_timing.tcl  Flat timing of the top through its slices
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow lib flow.tcl]

set_thread_count [flow_setting FLOW_THREADS 6]

set mode      [flow_setting FLAT_MODE]
set corner    [flow_setting FLAT_CORNER]
set out_dir   [flow_setting FLAT_DIR]
set build_dir [flow_setting BUILD_DIR]
set slice_dir [flow_setting SLICE_DIR]
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
set kit_dir   [file join [flow_setting PLATFORM_DIR] lib NLDM]
file mkdir $out_dir

# One corner a session. The register files' typical views serve both.
foreach lib [concat [flow_setting FLAT_LIBS] \
               [file join $kit_dir fakeregfile_64x64.lib] [file join $kit_dir fakeregfile_128x64.lib]] {
  read_liberty $lib
}

# Both levels' routed netlists, linked from the top
read_verilog [file join $slice_dir final.v]
read_verilog [file join $build_dir final.v]
link_design wob

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

# Parasitics of the top, and of each slice under its instance
read_spef [file join $build_dir final.spef]
foreach slice $slices {
  read_spef -path $slice [file join $slice_dir final.spef]
}

# ======================================================================
# Slack
# ======================================================================

set run $mode.$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [file join $out_dir $run.setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [file join $out_dir $run.hold.rpt]
report_check_types -max_slew -max_capacitance -violators > [file join $out_dir $run.electrical.rpt]

set setup [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
set hold  [sta::worst_slack -min]
set line  [format "FLAT %-9s %-4s WNS %8.1f ps  TNS %10.1f ps  hold %7.1f ps" $mode $corner $setup $tns $hold]
puts $line
set stream [open [file join $out_dir $run.txt] w]
puts $stream $line
close $stream

# ======================================================================
# Clock sinks
# ======================================================================

# Early and late arrival from the clock port at every register and
# register file clock pin of both levels, in the functional mode only.
# They are written before the slack is judged, so that the clock checks
# run on a layout that misses timing.
if { $mode eq "func" } {
  set sink_pins [all_registers -clock [get_clocks core_clk] -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin {rclk wclk} {
      lappend sink_pins [get_pins [string map {[ \\[ ] \\]} [get_full_name $cell]]/$pin]
    }
  }
  set sink_pins [lsort -unique $sink_pins]
  set stream [open [file join $out_dir $run.clock.tsv] w]
  puts $stream "pin\t${corner}_early\t${corner}_late"
  foreach pin $sink_pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      flow_fail "no clock arrival at [get_full_name $pin]"
    }
    puts $stream "[get_full_name $pin]\t$early\t$late"
  }
  close $stream
  puts "FLAT [llength $sink_pins] core clock sinks at the $corner corner"
}

# ======================================================================
# Verdict
# ======================================================================

# Setup counts at the slow corner and hold at both
set min_slack [flow_setting FLAT_MIN_SLACK 0]
if { $corner eq "slow" && $setup < $min_slack } {
  flow_fail [format "setup of %s at %s is %.1f ps, below %s ps" $mode $corner $setup $min_slack]
}
if { $hold < $min_slack } {
  flow_fail [format "hold of %s at %s is %.1f ps, below %s ps" $mode $corner $hold $min_slack]
}
