# ----------------------------------------------------------------------
# place.tcl  Repair and legalization of the channel logic
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage global
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# ======================================================================
# Repair and legalization
# ======================================================================

# Setup repair may swap pins and rebuild cones. Keeping the logic as
# synthesized left 358 failing registers where this leaves 10.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies $power_net $ground_net

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_stage_timing place
report_failing_paths -max_count 200 -file [stage_file place failing.json]
report_channel_utilization
report_unit_channels

save_stage place
