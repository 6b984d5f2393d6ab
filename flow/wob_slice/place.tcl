# ----------------------------------------------------------------------
# place.tcl  Repair and detailed placement of the slice
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage global
estimate_parasitics -placement

# Design rules
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
