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

# Clock gates with spread registers
# A gate of the smallest size whose registers the placer spread along a
# crowded channel drove two leaf buffers 13 um away at a 137 ps slew, and
# its registers came 60 ps later than every other sink. Such gates get a
# stronger cell before the trees are built.
set gate_spread  15.0
set strong_gate  [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set strengthened 0
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
foreach gate [[ord::get_db_block] getInsts] {
  if { ![string match ICGx1_* [[$gate getMaster] getName]] } { continue }
  set net [[$gate findITerm GCLK] getNet]
  if { $net eq "NULL" } { continue }
  set xs {}
  set ys {}
  foreach sink [$net getITerms] {
    if { [$sink isOutputSignal] } { continue }
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } { continue }
  set spread [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $spread > $gate_spread } {
    $gate swapMaster $strong_gate
    incr strengthened
  }
}
puts "CLOCK $strengthened clock gates with registers over $gate_spread um apart strengthened"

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

# Scan enable is constant in the timing modes, so its nets get no slew
# there and a repair under them never mends its tree, which left 4,525
# flop scan enable pins over the slew limit in wob-signoff-3. Design rules
# are repaired with the case analysis lifted.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]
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
