# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing of the slice
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set route_adjustment 0.25
set route_low_layer  M2
set route_high_layer [lindex [split $signal_layers -] end]
# Each threshold flavour needs fill of its own implant
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}

load_stage_corners clock
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

# ======================================================================
# Global route
# ======================================================================

set_routing_layers -signal $route_low_layer-$route_high_layer -clock $clock_layers
set_global_routing_layer_adjustment $route_low_layer-$route_high_layer $route_adjustment
global_route -congestion_report_file [stage_file route congestion.rpt]

estimate_parasitics -global_routing
report_corner_timing groute

# Repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file [stage_file route congestion.rpt]

estimate_parasitics -global_routing
report_corner_timing grepair

# ======================================================================
# Detailed route
# ======================================================================

detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file route drc.rpt] -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none apply
set antennas [check_antennas]
puts "ROUTE antenna violations $antennas"

filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file route check.rpt]
set markers [count_markers [stage_file route check.rpt]]
puts "ROUTE router violations $markers"
if { $markers } { flow_fail "$markers router violations are left" }

check_supplies $power_net $ground_net
save_stage route
