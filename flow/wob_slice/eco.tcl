# ----------------------------------------------------------------------
# eco.tcl  Repair on the routed slice from extracted parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set route_low_layer  M2
set route_high_layer [lindex [split $signal_layers -] end]
set case_ports       {scan_en}

load_stage_corners route
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file eco before.spef]
read_spef [stage_file eco before.spef]
report_corner_timing eco_before

# ======================================================================
# Repair
# ======================================================================

# Fill comes out first so that new cells find room, and goes back in last
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [stage_file eco before.spef]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file eco drc.rpt] -verbose 1

set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file eco check.rpt]
set markers [count_markers [stage_file eco check.rpt]]
puts "ROUTE router violations $markers"
if { $markers } { flow_fail "$markers router violations are left" }

check_supplies $power_net $ground_net
save_stage eco
