# ----------------------------------------------------------------------
# global.tcl  Global placement and scan stitching of the slice
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. scripts scan_stitch.tcl]

load_stage scan

# Placement
global_placement -timing_driven -density $place_density

# Scan chains
set lengths [scan_stitch_chains $scan_chains scan_in scan_out $scan_column]
puts "SCAN chains of [join $lengths {, }] flip-flops"

# Legalized here, so the keep-outs and rails can be checked on this stage
detailed_placement

# Checks
check_constraints
check_macros
check_supplies $power_net $ground_net
estimate_parasitics -placement
report_stage_timing global

save_stage global -netlist
write_netlist_without [stage_file global noscan.v] scan_out
