# ----------------------------------------------------------------------
# clock.tcl  Clock tree and repair at both corners
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Trunks are estimated on M5, where the tree's upper levels are routed
set clock_wire_layer       M5
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size     24
set clock_cluster_diameter 20
set sram_clock_pins        {rclk wclk}
set sram_clock_buffer      BUFx12f_ASAP7_75t_SL

load_stage_corners place
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ======================================================================
# Tree
# ======================================================================

# The register files leave the clock net while the tree is built, or they
# get a tree of their own that is balanced apart from the registers.
set srams [macros_of $sram_master]
foreach sram $srams {
  foreach pin $sram_clock_pins { [$sram findITerm $pin] disconnect }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options CLOCK_TREE_OPTIONS]

set hung [hang_macro_clocks clk $srams $sram_clock_pins $sram_clock_buffer]
puts "CLOCK $hung register files hung on the register tree"
global_connect
detailed_placement

# ======================================================================
# Repair
# ======================================================================

# Port budgets follow the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_timing tree

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The egress feedthrough must take longer than the tree's early-late spread
# at the fast corner and stay under its budget at the slow one. Hold is
# allowed to take setup slack there, and setup is repaired once more.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing clock

check_constraints
check_macros
check_supplies $power_net $ground_net
save_stage clock
