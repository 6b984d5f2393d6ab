# ----------------------------------------------------------------------
# trial_route.tcl  Global route of a saved stage, for congestion
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage [flow_setting TRIAL_STAGE place]

load_stage $stage
set_routing_layers -signal $signal_layers -clock $signal_layers
set trunks [clock_trunk_nets {clk reg_clk}]
if { [llength $trunks] } {
  {*}[tool_options NET_LAYERS_COMMAND] $clock_layers [lmap net $trunks { get_nets [$net getName] }]
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set report [file join $build_dir trial_route.$stage.rpt]
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose -congestion_iterations 6
puts "ROUTE trial of $stage with [congested_gcells $report] gcells over capacity"
