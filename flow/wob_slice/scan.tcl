# ----------------------------------------------------------------------
# scan.tcl  Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. scripts scan_swap.tcl]

load_stage pdn

set swapped [scan_swap_flops $scan_enable]
puts "SCAN $swapped flip-flops swapped"
global_connect
check_supplies $power_net $ground_net

save_stage scan
