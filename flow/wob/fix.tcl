# ----------------------------------------------------------------------
# fix.tcl  Last hold fixes on the routed top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set route_low_layer  M2
set route_high_layer M7
set route_minutes    20
# Hold slack that every register file input keeps in the flow's timing
set macro_hold_margin 3
set macro_hold_cell   HB1xp67_ASAP7_75t_R

load_top_corners eco
{*}[tool_options ROUTE_EFFORT_COMMAND]

# ======================================================================
# Register file inputs
# ======================================================================

# Sign-off read the hold path from slice 3's slot_id[2] into the merge's
# lower register file at -0.15 ps where the flow read it at +1.1 ps
# (wob-signoff-6): the register files' typical-only views carry the larger
# derate, and their clock pins, which legalization left far from their
# clock buffers, are extracted differently by the two timers. On the routed
# database each register file input whose hold slack in the flow is under
# macro_hold_margin gets a delay cell of its own beside the pin, and the
# router wires the change. The same margin on every hold path in the ECO
# stage put hold buffers on the fabric port paths and cost 25 ps of setup
# (trial M6 of wob-route-5).
extract_parasitics -ext_model_file $extraction_rules {*}[tool_options EXTRACTION_OPTIONS]
write_spef [stage_file fix before.spef]
read_spef [stage_file fix before.spef]
report_corner_timing fix_before

set pads {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
               -filter "direction == input"] {
  if { [get_property $pin lib_pin_name] in $sram_clock_pins } { continue }
  set slack [get_property $pin slack_min]
  if { $slack ne "" && $slack < $macro_hold_margin } {
    lappend pads $pin
    puts [format "FIX %s hold slack %.2f ps" [get_full_name $pin] $slack]
  }
}
puts "FIX [llength $pads] register file inputs under $macro_hold_margin ps of hold slack"

if { [llength $pads] } {
  remove_fillers
  global_route -start_incremental
  foreach pin $pads {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [iterm_center $iterm] x y
    set macro_box [[$iterm getInst] getBBox]
    set toward [expr { $x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1.0 : 1.0 }]
    insert_buffer -buffer_cell $macro_hold_cell -load_pins $pin \
      -location [list [expr { [ord::dbu_to_microns $x] + $toward }] [ord::dbu_to_microns $y]] \
      -buffer_name macro_hold_pad -net_name macro_hold_pad_net
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
    -output_drc [stage_file fix drc.rpt] -verbose 1 {*}[tool_options ROUTE_TIME_LIMIT] [expr { 60 * $route_minutes }]
  set mended [{*}[tool_options ROUTE_MEND_COMMAND]]
  puts "ROUTE markers after mending $mended"

  set fill_masters {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file fix check.rpt]
puts "ROUTE router violations [count_markers [stage_file fix check.rpt]]"

check_supplies $power_net $ground_net
save_stage fix
