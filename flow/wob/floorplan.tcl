# ----------------------------------------------------------------------
# floorplan.tcl  Outline, slices, SRAMs, fences, taps and pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit_views
read_verilog [flow_setting NETLIST]
link_design $design
read_constraints [flow_setting SDC_FILE]
source [flow_setting RC_TCL]
check_constraints

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# ======================================================================
# Outline
# ======================================================================

# Slices stand in one row, west to east in index order, with a channel at
# each end and between them. Positions snap downwards, so no channel grows
# past its width.
set slices [macros_of $slice_master]
if { [llength $slices] != 4 } {
  flow_fail "expected 4 instances of $slice_master, found [llength $slices]"
}
set slice_width  [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]

set slice_x {}
set x [snap_down $channel $track_x]
foreach slice $slices {
  lappend slice_x $x
  set x [snap_down [expr { $x + $slice_width + $channel }] $track_x]
}
set slice_y [snap_down $channel $track_y]

set die_width  [snap_down [expr { [lindex $slice_x end] + $slice_width + $channel }] $site_width]
set die_height [snap_down [expr { $slice_y + $slice_height + $channel }] $row_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source [flow_setting TRACKS_TCL]
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "OUTLINE slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $slice_width $slice_height $die_width $die_height [expr { $die_width / $die_height }]]

# ======================================================================
# Slices
# ======================================================================

foreach slice $slices x $slice_x {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}

set channels [channel_boxes]
dict for { name box } $channels {
  lassign $box x1 y1 x2 y2
  puts [format "OUTLINE channel %-6s %7.3f x %7.3f um" $name [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
}

# ======================================================================
# SRAMs
# ======================================================================

# Each pair stacks down from the north end of its channel against the east
# side, pins facing west (R0) over a strip left for escapes and hold
# buffers.
set sram_bottom [dict create]
foreach { channel_name pattern } $sram_groups {
  set srams [lmap inst [macros_of $sram_master] {
    if { ![string match $pattern [$inst getName]] } { continue }
    set inst
  }]
  if { [llength $srams] != 2 } {
    flow_fail "expected 2 SRAMs matching $pattern, found [llength $srams]"
  }
  lassign [dict get $channels $channel_name] x1 y1 x2 y2
  set sram_width  [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
  set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
  set x [snap_down [expr { $x2 - $sram_width - $sram_gap }] $track_x]
  set y [expr { $y2 - $sram_gap }]
  foreach sram $srams {
    set y [snap_down [expr { $y - $sram_height }] $track_y]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
    $sram setPlacementStatus FIRM
    set y [expr { $y - $sram_gap }]
  }
  dict set sram_bottom $channel_name $y
}
check_macros

# ======================================================================
# Taps
# ======================================================================

# A thin halo keeps cells off the slice edges, where the bus pins are,
# without taking much of a 12 um channel.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# ======================================================================
# Unit fences
# ======================================================================

# The four units of the inner channels are fenced by instance name. The
# IOMMU port and merge stay free: their pins and the slices' north edges
# draw them into the north and east channels, which also keep room for the
# cells of no unit. Only registers keep their module's name in a flat
# netlist, and the rest follow them by their wires.
set block [ord::get_db_block]
foreach { unit channel_name } $unit_regions {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  lassign [lmap value [dict get $channels $channel_name] { ord::microns_to_dbu $value }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $unit]
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp "^$unit\[./\]" [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    flow_fail "unit $unit has no cells"
  }
  puts [format "OUTLINE fence %-15s %6d cells in %s" $unit $count $channel_name]
}

# ======================================================================
# Pins
# ======================================================================

# Root port west, fabric east below the slot SRAMs, IOMMU north, and the
# rest south with the clock at the middle, under the slices' clock pins.
set clock_span  [format "%.3f-%.3f" [expr { $die_width / 2 - 2 }] [expr { $die_width / 2 + 2 }]]
set fabric_span [format "%.3f-%.3f" $slice_y [expr { [dict get $sram_bottom east] - 1.0 }]]

set_io_pin_constraint -region left:*   -pin_names [get_ports rp_*]
set_io_pin_constraint -region right:$fabric_span -pin_names [get_ports fab_*]
set_io_pin_constraint -region top:*    -pin_names [get_ports iommu_*]
set_io_pin_constraint -region bottom:$clock_span -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [get_ports csr_*] [get_ports reg_clk] [get_ports *rst_n] \
  [get_ports scan_*] [get_ports test_mode]]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 1.0
check_pin_sides $pin_sides

save_stage floorplan
