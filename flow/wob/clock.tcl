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

# Clock gates split by region
# A page-table owner row's 30 registers lie along the read-out columns, up
# to 240 um apart, and its clock gate then drove its leaf buffers over
# 128 um of the south channel at 77.5 ps (wob-checks-7). Each gate keeps
# the registers within a square of gate_region um of its westmost one, and
# a copy of the gate on the same enable and clock takes each further group.
set gate_region   30.0
set region_dbu    [expr { $gate_region * [[ord::get_db_block] getDbUnitsPerMicron] }]
set split_gates   0
set gate_copies   0
foreach gate [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } { continue }
  set net [[$gate findITerm GCLK] getNet]
  if { $net eq "NULL" } { continue }
  set sinks {}
  foreach sink [$net getITerms] {
    if { [$sink isOutputSignal] } { continue }
    lassign [[$sink getInst] getLocation] x y
    lappend sinks [list $x $y $sink]
  }
  set groups {}
  while { [llength $sinks] } {
    set sinks [lsort -integer -index 0 $sinks]
    lassign [lindex $sinks 0] seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink x y
      if { abs($x - $seed_x) <= $region_dbu && abs($y - $seed_y) <= $region_dbu } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set sinks $rest
  }
  if { [llength $groups] < 2 } { continue }
  incr split_gates

  set index 0
  foreach group $groups {
    set xs [lmap sink $group { lindex $sink 0 }]
    set ys [lmap sink $group { lindex $sink 1 }]
    set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    if { $index == 0 } {
      $gate setLocation $cx $cy
      incr index
      continue
    }
    set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] "[$gate getName]_region$index"]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create [ord::get_db_block] "[$net getName]_region$index"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr gate_copies
    incr index
  }
}
puts "CLOCK $split_gates clock gates split by region into $gate_copies more gates"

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

# Each file's clock buffer takes the site that the floorplan held for it
# beside the file's clock pins, at the largest size, and stays there.
set macro_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach sram $srams {
  set clock_iterm [$sram findITerm [lindex $sram_clock_pins 0]]
  set buffer [[net_driver [$clock_iterm getNet]] getInst]
  lassign [iterm_center $clock_iterm] pin_x pin_y
  set site {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clock_site_* [$inst getName]] } { continue }
    lassign [$inst getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) < 8000 } { lappend site $inst }
  }
  if { ![llength $site] } { continue }
  set xs [lmap inst $site { lindex [$inst getLocation] 0 }]
  set y [lindex [[lindex $site 0] getLocation] 1]
  set orient [[lindex $site 0] getOrient]
  foreach inst $site { odb::dbInst_destroy $inst }
  $buffer swapMaster $macro_buffer
  $buffer setOrient $orient
  $buffer setLocation [tcl::mathfunc::min {*}$xs] $y
  $buffer setPlacementStatus FIRM
  puts "CLOCK [$buffer getName] placed at its held site"
}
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
