# ----------------------------------------------------------------------
# synth.tcl  Synthesis of one hardened level
# ----------------------------------------------------------------------

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { error "synthesis needs $name" }
  return $default
}

set design  [setting DESIGN]
set out_dir [setting SYNTH_DIR]
file mkdir $out_dir

set_thread_count [setting FLOW_THREADS 6]

# Libraries
# Macros come last, because the first library sets the time unit.
read_liberty -dont_use [setting DONT_USE_CELLS] {*}[setting SLOW_LIBS] {*}[setting MACRO_SLOW_LIBS]
read_lef [setting TECH_LEF]
foreach lef [setting CELL_LEFS] { read_lef $lef }
flow_source [setting RC_TCL]
set_tie_cells -per_port
set_port_buffer -none
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Design
# Registers keep their RTL names and stay even where equal or constant, so the
# sign-off check of the RTL against the netlist can pair them.
set_register_policy keep
set_keep_registers
set_clock_gating -off
# Hierarchy
# A level whose units are fenced keeps them as modules with the ports of
# the RTL. Optimising across the borders turned the 75 signals between the
# page table and the slot manager into 2,053, which then had to go round a
# slice between their channels.
if { [setting SYNTH_KEEP_UNITS 0] } {
  set_keep_hierarchy -all -in_place
}

read_rtl -top $design -include [setting RTL_INCLUDE .] -ignore_assertions \
  {*}[setting RTL_FILES]

# Constraints
read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] [setting SDC_FILE]

# Build
file delete -force $out_dir/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/$design.v
