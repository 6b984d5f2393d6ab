# ----------------------------------------------------------------------
# place.tcl  Repair and legalization of the channel logic
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set case_ports {scan_en test_mode}

load_stage global
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

# ======================================================================
# Core reset
# ======================================================================

# The core reset reaches the slices' reset pins from the rst_n port through
# the synchronizer's output gate, within one period less the slices'
# folded clock insertion (constraints). The port is on the south edge and
# the pins on the slices' north edges, up to 450 um of wire, so the port's
# net and the gate's net are held to M6 and M7; the buffers that repair
# puts on them take the layers over.
set reset_nets [list [get_nets -of_objects [get_ports rst_n]]]
foreach slice [macros_of $slice_master] {
  set net [[$slice findITerm rst_n] getNet]
  if { $net eq "NULL" } { flow_fail "[$slice getName]/rst_n is not connected" }
  lappend reset_nets [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}
{*}[tool_options NET_LAYERS_COMMAND] $reset_layers [lsort -unique $reset_nets]
puts "PLACE [llength [lsort -unique $reset_nets]] core reset nets held to $reset_layers"

# ======================================================================
# Design rules
# ======================================================================

# Scan enable and test mode are constant in every timing mode, so their
# nets get no slew and repair would leave scan_en driving every flop from
# its port. Their case analysis is lifted for this repair, which builds
# the enable's buffer tree, and the constraints are read again.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints [flow_setting SDC_FILE]

# ======================================================================
# Setup
# ======================================================================

# Setup repair may swap pins and rebuild cones. Keeping the logic as
# synthesized left 358 failing registers where this leaves 10.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_supplies $power_net $ground_net

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_stage_timing place
{*}[tool_options FAILING_PATHS_COMMAND] [stage_file place failing.json]
report_channel_utilization
report_unit_channels

save_stage place
