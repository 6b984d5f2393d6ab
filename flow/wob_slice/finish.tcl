# ----------------------------------------------------------------------
# finish.tcl  Final database, netlist, parasitics and timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set source_stage [flow_setting FINISH_SOURCE route]
set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set physical_cells   {FILLER* DECAP*}
set sram_clock_pins  {rclk wclk}

load_stage_corners $source_stage
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

# Database, DEF and netlist
# Written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat [flow_setting NETLIST_SKIP_CELLS] $physical_cells] [stage_file final v]

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]

report_corner_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file final electrical.rpt]

# ======================================================================
# Clock sinks
# ======================================================================

# Early and late arrival from the clock port at each register and
# register file clock pin, for the clock report.
set sink_pins [all_registers -clock_pins]
foreach sram [macros_of $sram_master] {
  foreach pin $sram_clock_pins {
    lappend sink_pins [get_pins [string map {[ \\[ ] \\]} [$sram getName]]/$pin]
  }
}
set sink_pins [lsort -unique $sink_pins]
set out [open [stage_file final clock.tsv] w]
puts $out "pin\tslow_early\tslow_late\tfast_early\tfast_late"
foreach pin $sink_pins {
  set times {}
  foreach corner { slow fast } {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      flow_fail "no clock arrival at [get_full_name $pin] at the $corner corner"
    }
    lappend times $early $late
  }
  puts $out [join [concat [list [get_full_name $pin]] $times] \t]
}
close $out
puts "CLOCK [llength $sink_pins] sinks written to [file tail [stage_file final clock.tsv]]"
