# ----------------------------------------------------------------------
# place.tcl  Repair and detailed placement of the slice
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set case_ports {scan_en}

load_stage global
estimate_parasitics -placement

# Port buffers
set_opt_config {*}[tool_options PORT_BUFFER_OPTIONS]
buffer_ports

# Design rules
# Scan enable and test mode are held constant in every timing mode, so the
# timer gives their nets no slew and repair leaves them slow. Their case
# analysis is lifted for the repair and the constraints are read again.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints [flow_setting SDC_FILE]
detailed_placement
estimate_parasitics -placement
report_stage_timing design

# Setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_timing place

check_macros
check_supplies $power_net $ground_net
save_stage place
