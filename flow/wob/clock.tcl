# ----------------------------------------------------------------------
# clock.tcl  Clock trees of the top and repair at both corners
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size     24
set clock_cluster_diameter 20
set sram_clock_buffer      BUFx12f_ASAP7_75t_SL
set case_ports             {scan_en test_mode}

load_top_corners place 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

# ======================================================================
# Trees
# ======================================================================

# The register files leave the clock net while the trees are built, or
# they get a tree of their own, balanced apart from the registers. The
# slices stay on it: the builder balances their clock pins by the
# insertion delay that their timing views give.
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

# Port budgets follow the mean clock arrival once the trees stand
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_timing tree

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with scan enable free, so that the shift paths from
# flop to flop are padded too, and the constraints are then read again.
unset_case_analysis [get_ports $case_ports]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use [get_lib_cells $hold_delay_cells]
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing clock

# The constraint check is left to the floorplan and global stages: once
# budgets count from the tree, the timer lists the unread input bits
# (rp_addr[5:0], csr_addr[1:0], csr_wdata[31:16]) as open endpoints.
check_macros
check_supplies $power_net $ground_net
save_stage clock
