# ----------------------------------------------------------------------
# route.tcl  Global route and congestion by channel
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ======================================================================
# Global route
# ======================================================================

global_route -congestion_report_file [stage_file route congestion.rpt] -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage_timing route

# ======================================================================
# Congestion by channel
# ======================================================================

report_channel_utilization
report_channel_wires

save_stage route
