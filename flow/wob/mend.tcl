# ----------------------------------------------------------------------
# mend.tcl  Response-port reset mend on the routed top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set route_low_layer  M2
set route_high_layer M7
set route_minutes    20
set gate_master      AND2x2_ASAP7_75t_SL
set ready_port       iommu_rsp_ready
set unit_reset_flop  {core_rst_n$_DFF_P_}

# A copy of the frozen design's routed database
load_top_corners start

# ======================================================================
# Unit reset
# ======================================================================

# The RTL takes the unit reset from core_rst_n. The flop has only an
# inverted output, so its tree is followed through buffers and inverters,
# and the gate takes the net of true polarity whose driver lies nearest the
# port, to keep its new wire short.
set block [ord::get_db_block]
set port  [$block findBTerm $ready_port]
if { $port eq "NULL" } { flow_fail "no port $ready_port" }
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]

set flop [$block findInst $unit_reset_flop]
if { $flop eq "NULL" } { flow_fail "no flop $unit_reset_flop" }
set flop_output NULL
foreach iterm [$flop getITerms] {
  if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } { set flop_output $iterm }
}
if { $flop_output eq "NULL" || [[$flop_output getMTerm] getName] ne "QN" } {
  flow_fail "$unit_reset_flop has no connected QN output"
}

set queue [list [list [$flop_output getNet] 0]]
set true_nets {}
while { [llength $queue] } {
  set queue [lassign $queue entry]
  lassign $entry net true_polarity
  if { $true_polarity } { lappend true_nets $net }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set next $true_polarity
    } elseif { [string match INV* $master] } {
      set next [expr { !$true_polarity }]
    } else {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } {
        lappend queue [list [$out getNet] $next]
      }
    }
  }
}
if { ![llength $true_nets] } { flow_fail "no net of true polarity in the tree of $unit_reset_flop" }

set reset_net NULL
set best_distance -1
foreach net $true_nets {
  lassign [iterm_center [net_driver $net]] x y
  set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
  if { $best_distance < 0 || $distance < $best_distance } {
    set reset_net $net
    set best_distance $distance
  }
}
puts [format "MEND unit reset taken from %s, driver %.1f um from the port, of %d nets of true polarity" \
  [$reset_net getName] [ord::dbu_to_microns $best_distance] [llength $true_nets]]

# ======================================================================
# Gate
# ======================================================================

# The port keeps the buffer that drives it alone, since the sign-off's
# electrical check asks for a buffer or pad between every port and logic,
# and the gate goes in front of that buffer. The buffer's input net keeps
# its other loads, the credit counter's reset among them.
set ready_net [$port getNet]
if { $ready_net eq "NULL" } { flow_fail "$ready_port is not connected" }
set port_driver [net_driver $ready_net]
if { $port_driver eq "NULL" } { flow_fail "$ready_port has no driver" }
set port_buffer [$port_driver getInst]
if { ![string match BUF* [[$port_buffer getMaster] getName]] || [llength [$ready_net getITerms]] != 1 } {
  flow_fail "$ready_port is not driven by a buffer of its own"
}
set buffer_input [$port_buffer findITerm A]
set gated_net [$buffer_input getNet]
if { $gated_net eq "NULL" } { flow_fail "[$port_buffer getName] has no input net" }
set master [[ord::get_db] findMaster $gate_master]
if { $master eq "NULL" } { flow_fail "no master $gate_master" }

lassign [iterm_center [net_driver $gated_net]] driver_x driver_y
lassign [iterm_center $buffer_input] buffer_x buffer_y
set gate_x [expr { ($driver_x + $buffer_x) / 2 }]
set gate_y [expr { ($driver_y + $buffer_y) / 2 }]
set gate_width [$master getWidth]

# Site of the gate
# The gate takes the place of fill cells in the run of fill nearest the
# midpoint of the port's buffer and its input net's driver, and no other
# cell moves, so that the frozen placement stays as it was.
set search_distance [ord::microns_to_dbu 10]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match FILLER* $master_name] && ![string match DECAP* $master_name] } { continue }
  set box [$inst getBBox]
  if { abs([$box yMin] - $gate_y) > $search_distance } { continue }
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set best_distance -1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  if { ![dict exists $fill_rows $row_y] } { continue }
  set site_width [[$row getSite] getWidth]
  set run_start -1
  set run_end -1
  foreach fill [concat [lsort -integer -index 0 [dict get $fill_rows $row_y]] {{-1 -1 NULL}}] {
    lassign $fill fill_start fill_end
    if { $fill_start == $run_end } {
      set run_end $fill_end
      continue
    }
    if { $run_start >= 0 && $run_end - $run_start >= $gate_width } {
      set x [expr { $run_start + round(double($gate_x - $run_start) / $site_width) * $site_width }]
      set x [expr { min(max($x, $run_start), $run_end - $gate_width) }]
      set distance [expr { abs($x - $gate_x) + abs($row_y - $gate_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best_x $x
        set best_row $row
      }
    }
    set run_start $fill_start
    set run_end $fill_end
  }
}
if { $best_distance < 0 } { flow_fail "no run of fill within 10 um of the gate's site is wide enough" }
set best_y [[$best_row getBBox] yMin]

global_route -start_incremental

set removed {}
foreach fill [dict get $fill_rows $best_y] {
  lassign $fill fill_start fill_end inst
  if { $fill_end > $best_x && $fill_start < $best_x + $gate_width } {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "MEND fill cells removed for the gate: [lsort $removed]"

set gate_net [odb::dbNet_create $block response_ready_mend]
set gate [odb::dbInst_create $block $master u_iommu_port/response_ready_mend]
$buffer_input disconnect
$buffer_input connect $gate_net
[$gate findITerm A] connect $gated_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gate_net
$gate setOrient [$best_row getOrient]
$gate setLocation $best_x $best_y
$gate setPlacementStatus PLACED
puts [format "MEND %s placed at %.2f %.2f um, %.1f um from the midpoint" [$gate getName] \
  [ord::dbu_to_microns $best_x] [ord::dbu_to_microns $best_y] [ord::dbu_to_microns $best_distance]]

global_route -end_incremental
detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file mend drc.rpt] -verbose 1 {*}[tool_options ROUTE_TIME_LIMIT] [expr { 60 * $route_minutes }]
set mended [{*}[tool_options ROUTE_MEND_COMMAND]]
puts "ROUTE markers after mending $mended"

set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ======================================================================
# Result
# ======================================================================

extract_parasitics -ext_model_file $extraction_rules {*}[tool_options EXTRACTION_OPTIONS]
write_spef [stage_file mend spef]
read_spef [stage_file mend spef]
report_corner_timing mend
report_checks -through [get_pins u_iommu_port/response_ready_mend/Y] -path_delay max \
  -format full_clock_expanded -fields { slew capacitance fanout } > [stage_file mend port.rpt]
report_checks -through [get_nets [$reset_net getName]] -path_delay max -group_path_count 3 \
  -format full_clock_expanded >> [stage_file mend port.rpt]

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file mend check.rpt]
puts "ROUTE router violations [count_markers [stage_file mend check.rpt]]"

check_supplies $power_net $ground_net
save_stage mend
