# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set route_low_layer  M2
set route_high_layer M7
set case_ports       {scan_en test_mode}
# Each threshold flavour needs fill of its own implant
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}

load_top_corners clock

# ======================================================================
# Global route
# ======================================================================

set_routing_layers -signal $route_low_layer-$route_high_layer -clock $clock_layers
set_global_routing_layer_adjustment $route_low_layer-$route_high_layer $route_adjustment
file delete -force [stage_file route congestion.rpt]
global_route -congestion_report_file [stage_file route congestion.rpt] -allow_congestion -verbose

estimate_parasitics -global_routing
report_corner_timing groute
report_channel_wires

# A route that overflows is not repaired: the stage stops here, with the
# global route saved for the congestion map.
set congested [congested_gcells [stage_file route congestion.rpt]]
puts "ROUTE global route with $congested gcells over capacity"
if { $congested > 0 } {
  save_stage groute
  flow_fail "the global route overflows in $congested gcells"
}

# Repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $case_ports]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
file delete -force [stage_file route congestion.rpt]
global_route -end_incremental -congestion_report_file [stage_file route congestion.rpt]

estimate_parasitics -global_routing
report_corner_timing grepair

# Detailed routing starts only from a global route without overflow and
# with setup nearly met, since it takes most of the stage's time.
save_stage groute
set congested [congested_gcells [stage_file route congestion.rpt]]
set wns [sta::worst_slack -max]
puts [format "ROUTE repaired global route with %d gcells over capacity, WNS %.1f ps" $congested $wns]
if { $congested > 0 } { flow_fail "the repaired global route overflows in $congested gcells" }
if { $wns < $detail_route_wns } { flow_fail "setup misses by more than [expr { -$detail_route_wns }] ps" }

# ======================================================================
# Detailed route
# ======================================================================

detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file route drc.rpt] -verbose 1

filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -check_only -output_drc [stage_file route check.rpt]
set markers [count_markers [stage_file route check.rpt]]
puts "ROUTE router violations $markers"
if { $markers } { flow_fail "$markers router violations are left" }

check_supplies $power_net $ground_net
save_stage route
