# ----------------------------------------------------------------------
# global.tcl  Global placement and scan chains of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. scripts scan_stitch.tcl]

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# ======================================================================
# Global placement
# ======================================================================

global_placement -timing_driven -routability_driven -density $place_density

# The payload registers were placed by the floorplan and may now move a
# little in legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The fences only steer global placement. Buffers of later repairs and of
# the clock tree join no region and would be pushed out of the fenced
# spans, far from their loads, so the regions are released here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ======================================================================
# Scan chains
# ======================================================================

# Flops in snake order: columns from east to west, up and down in turn,
# so that each band starts in the east beside slice 3.
proc snake_order { insts column_width } {
  set column [ord::microns_to_dbu $column_width]
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set lane [expr { $x / $column }]
    lappend entries [list $inst [expr { -$lane }] [expr { $lane % 2 ? -$y : $y }]]
  }
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]
  set order [lmap entry $entries { lindex $entry 0 }]

  # A synchronizer's first stage never ends a chain
  set last [lindex $order end]
  if { [string match *sync*first_stage* [$last getName]] && [llength $order] > 1 } {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  return $order
}

# Threads a scan input net through a list of flops and returns the net
# of the last stage's output
proc thread_chain { block insts net } {
  foreach inst $insts {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } { $si disconnect }
    $si connect $net
    set net [scan_output_net $block [$inst findITerm QN]]
  }
  return $net
}

set scan_flops [lmap inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set inst
}]
set register_flops [lmap cell [all_registers -clock [get_clocks $register_clock] -cells] {
  $block findInst [get_full_name $cell]
}]
set core_flops {}
foreach inst $scan_flops {
  if { $inst ni $register_flops } {
    lappend core_flops [list $inst [lindex [$inst getLocation] 1]]
  }
}
set register_flops [lmap inst $register_flops {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set inst
}]
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] { lindex $entry 0 }]
set count [llength $core_flops]
if { $count < $scan_chains || [llength $register_flops] == 0 } {
  flow_fail "$count core and [llength $register_flops] register-clock scan flops"
}

# Each core chain leaves slice 3 and passes its band of top flops on the
# way to its output port. The slices' scan inputs keep the nets that
# synthesis gave them, so the equivalence of the slices' pins holds, and
# only the scan outputs change.
set lengths {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set band [lrange $core_flops [expr { $chain * $count / $scan_chains }] \
    [expr { ($chain + 1) * $count / $scan_chains - 1 }]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port eq "NULL" } { flow_fail "no port scan_out\[$chain\]" }
  set slice_net [$port getNet]
  if { $slice_net eq "NULL" } { flow_fail "scan_out\[$chain\] is open" }
  set last [thread_chain $block [snake_order $band $scan_column] $slice_net]
  $port disconnect
  $port connect $last
  lappend lengths [llength $band]
}

# The register-clock chain ends at its own output port
set order [snake_order $register_flops $scan_column]
set last [thread_chain $block $order [scan_port_net $block "scan_in\[$register_chain\]"]]
scan_drive_port $block "scan_out\[$register_chain\]" $last
lappend lengths [llength $order]
puts "SCAN top flops of chains 0 to $register_chain: [join $lengths {, }]"

# ======================================================================
# Reports
# ======================================================================

check_constraints
estimate_parasitics -placement
report_stage_timing global
report_unit_channels

save_stage global -netlist
