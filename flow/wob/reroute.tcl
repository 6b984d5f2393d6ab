# ----------------------------------------------------------------------
# reroute.tcl  Further detailed routing of the top until clean
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set route_low_layer  M2
set route_high_layer M7
set reroute_minutes  30
set call_minutes     30
# Each threshold flavour needs fill of its own implant
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}

load_top_corners route
set_routing_layers -signal $route_low_layer-$route_high_layer -clock $route_low_layer-$route_high_layer

# ======================================================================
# Further calls
# ======================================================================

# The route stage's router stops where its count of violations falls too
# slowly. Each further call starts from the wires there are and goes on
# while the count falls, within the stage's time.
set end     [expr { [clock seconds] + 60 * $reroute_minutes }]
set before  [count_markers [stage_file route check.rpt]]
set call    0
while { $before > 0 && [clock seconds] < $end } {
  incr call
  set minutes [expr { min($call_minutes, ($end - [clock seconds]) / 60) }]
  if { $minutes < 5 } { break }
  remove_fillers
  detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
    -output_drc [stage_file reroute drc.rpt] -verbose 1 -droute_time_limit [expr { 60 * $minutes }]
  set after [count_markers [stage_file reroute drc.rpt]]
  puts "ROUTE further call $call: router violations $before to $after"
  if { $after >= $before } { break }
  set before $after
}

# ======================================================================
# Fill and check
# ======================================================================

filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -check_only -output_drc [stage_file reroute check.rpt]
set markers [count_markers [stage_file reroute check.rpt]]
puts "ROUTE router violations $markers"

check_supplies $power_net $ground_net
save_stage reroute
