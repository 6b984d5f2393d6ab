# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set route_low_layer  M2
set route_high_layer M7
set route_minutes    40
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

# Only the trunks above the final buffer level are held to the clock
# layers. The leaf nets of the 900 clock gates' trees take any layer, since
# on M6 and M7 alone they filled the vertical tracks of the slot manager's
# channels.
set_routing_layers -signal $route_low_layer-$route_high_layer -clock $route_low_layer-$route_high_layer
set trunks [clock_trunk_nets {clk reg_clk}]
{*}[tool_options NET_LAYERS_COMMAND] $clock_layers [lmap net $trunks { get_nets [$net getName] }]
puts "ROUTE [llength $trunks] clock trunk nets held to $clock_layers"
set_global_routing_layer_adjustment $route_low_layer-$route_high_layer $route_adjustment
file delete -force [stage_file route congestion.rpt]
global_route -congestion_report_file [stage_file route congestion.rpt] -allow_congestion -verbose

estimate_parasitics -global_routing
report_corner_timing groute
report_channel_wires

# The first route's overflow is reported, and the repair on its wires
# runs whatever it is, since the buffers and sizes that it changes move the
# crowding as well. The stage stops after the repaired route below.
set congested [congested_gcells [stage_file route congestion.rpt]]
puts "ROUTE global route with $congested gcells over capacity"
if { $congested > 0 } {
  file copy -force [stage_file route congestion.rpt] [stage_file route first_congestion.rpt]
}

# Repair on global routes
# Repair may spend more area for slack from here on, since the channels
# have room; the database keeps the setting for the ECO stage, and the
# tool layer's effort is set here and in the ECO stage. Design rules are
# repaired with scan enable free, as in the clock stage, so that its tree
# keeps its slew on the routed wires. At normal effort this repair cost
# setup (trials A to D of wob-route-4); at high effort the repaired route
# met setup by 50.6 ps with it, against -16.2 ps without (trials J, I).
set_opt_config {*}[tool_options REPAIR_PRICE_OPTIONS]
{*}[tool_options ROUTE_EFFORT_COMMAND]
global_route -start_incremental
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $case_ports]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use [get_lib_cells $hold_delay_cells]
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
file delete -force [stage_file route congestion.rpt]
global_route -end_incremental -congestion_report_file [stage_file route congestion.rpt]

estimate_parasitics -global_routing
report_corner_timing grepair

# Detailed routing starts only from a global route whose overflow is
# within route_overflow_limit and with setup nearly met.
save_stage groute
set congested [congested_gcells [stage_file route congestion.rpt]]
set wns [sta::worst_slack -max]
puts [format "ROUTE repaired global route with %d gcells over capacity, WNS %.1f ps" $congested $wns]
if { $congested > $route_overflow_limit } { flow_fail "the repaired global route overflows in $congested gcells" }
if { $wns < $detail_route_wns } { flow_fail "setup misses by more than [expr { -$detail_route_wns }] ps" }

# ======================================================================
# Detailed route
# ======================================================================

# The router stops at route_minutes with whatever violations are left, so
# that the stage always ends with a routed database for the later stages
# and sign-off, and the count of violations is reported.
detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file route drc.rpt] -verbose 1 {*}[tool_options ROUTE_TIME_LIMIT] [expr { 60 * $route_minutes }]

filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file route check.rpt]
set markers [count_markers [stage_file route check.rpt]]
puts "ROUTE router violations $markers"

check_supplies $power_net $ground_net
save_stage route
