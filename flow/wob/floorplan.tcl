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
foreach { channel_name pattern edge_gap } $sram_groups {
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
  set x [snap_down [expr { $x2 - $sram_width - $edge_gap }] $track_x]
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

proc boxes_overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc cell_area { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}

proc is_register { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } { return 1 }
  }
  return 0
}

# Fence one group of cells with the given boxes
proc make_fence { name members boxes area room } {
  global fence_taken fenced
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { ord::microns_to_dbu $value }] bx1 by1 bx2 by2
    odb::dbBox_create $region $bx1 $by1 $bx2 $by2
    lappend fence_taken $name $box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    dict set fenced [$inst getName] $name
  }
  puts [format "OUTLINE fence %-15s %6d cells, %7.1f um2 at %.0f%% in %s" $name [llength $members] \
    $area [expr { 100.0 * $area / $room }] \
    [join [lmap box $boxes { format "{%.1f %.1f %.1f %.1f}" {*}$box }]]]
}

# Placement regions are exclusive to their group during global placement,
# so a fence is sized to its unit rather than given a whole channel, and
# the rest of each channel stays open to the unfenced units.
set block [ord::get_db_block]
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
set fence_taken {}
set fenced [dict create]

# Grant arbiter: its registers and their fan-in logic inside the merge
set arbiter {}
set pattern "^u_merge/([join $arbiter_registers |])"
append pattern {\\?\[}
foreach inst [$block getInsts] {
  if { [regexp $pattern [$inst getName]] } { lappend arbiter $inst }
}
set visit $arbiter
while { [llength $visit] } {
  set inst [lindex $visit end]
  set visit [lrange $visit 0 end-1]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      set source [$driver getInst]
      if { [lsearch -exact $arbiter $source] >= 0 || [is_register $source]
           || [[$source getMaster] isBlock] || ![string match u_merge/* [$source getName]] } {
        continue
      }
      lappend arbiter $source
      lappend visit $source
    }
  }
}
if { [llength $arbiter] < [expr { 4 * [llength $arbiter_registers] }] } {
  flow_fail "grant arbiter: only [llength $arbiter] cells found"
}

set pin_x {}
foreach slice $slices {
  foreach mterm [[$slice getMaster] getMTerms] {
    foreach pin_pattern $arbiter_pins {
      if { [string match $pin_pattern [$mterm getName]] } {
        set pin_box [$mterm getBBox]
        lappend pin_x [expr { [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]] \
          + [ord::dbu_to_microns [[$slice getBBox] xMin]] }]
      }
    }
  }
}
set arbiter_area [tcl::mathop::+ {*}[lmap inst $arbiter { cell_area $inst }]]
lassign [dict get $channels north] - ny1 - ny2
set length [expr { $arbiter_area / $arbiter_utilization / ($ny2 - $ny1 - $row_halo) }]
set middle [expr { [tcl::mathop::+ {*}$pin_x] / [llength $pin_x] }]
make_fence u_merge_arbiter $arbiter \
  [list [list [expr { $middle - $length / 2 }] $ny1 [expr { $middle + $length / 2 }] $ny2]] \
  $arbiter_area [expr { $arbiter_area / $arbiter_utilization }]

# Registers left free, with the cells that their outputs drive directly,
# such as the inverter behind a flop with only QN
set free_cells [dict create]
foreach inst [$block getInsts] {
  foreach pattern $fence_free {
    if { ![string match $pattern [$inst getName]] } { continue }
    dict set free_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if { [$load isInputSignal] && ![[$load_inst getMaster] isBlock] } {
          dict set free_cells [$load_inst getName] 1
        }
      }
    }
  }
}

foreach { unit home side } $unit_fences {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![regexp "^$unit\[./\]" [$inst getName]] } { continue }
    if { [dict exists $fenced [$inst getName]] } { continue }
    if { [dict exists $free_cells [$inst getName]] } { continue }
    lappend members $inst
    set area [expr { $area + [cell_area $inst] }]
  }
  if { [llength $members] == 0 } {
    flow_fail "unit $unit has no cells"
  }
  set need [expr { $area / $fence_utilization }]

  # A home in the north or south channel is a span centred on a vertical
  # channel
  if { $home in {north south} } {
    lassign [dict get $channels $home] - y1 - y2
    lassign [dict get $channels $side] cx1 - cx2 -
    set length [expr { $need / ($y2 - $y1 - $row_halo) }]
    set middle [expr { ($cx1 + $cx2) / 2 }]
    set boxes [list [list [expr { $middle - $length / 2 }] $y1 [expr { $middle + $length / 2 }] $y2]]
    set room $need
  } else {
    set home_box [dict get $channels $home]
    lassign $home_box x1 y1 x2 y2

    # Room that the macros and slice halos leave
    set room [expr { ($x2 - $x1 - 2 * $row_halo) * ($y2 - $y1) }]
    set srams 0
    foreach sram [macros_of $sram_master] {
      set sram_box [lmap value [list [[$sram getBBox] xMin] [[$sram getBBox] yMin] \
        [[$sram getBBox] xMax] [[$sram getBBox] yMax]] { ord::dbu_to_microns $value }]
      if { [boxes_overlap $sram_box $home_box] } {
        lassign $sram_box sx1 sy1 sx2 sy2
        set room [expr { $room - ($x2 - $x1) * ($sy2 - $sy1 + 2 * $sram_halo) }]
        incr srams
      }
    }

    # A small unit without macros takes only the length that it needs, at
    # the end of its channel that faces its spill side.
    if { $need < $room && $srams == 0 } {
      set length [expr { $need / ($x2 - $x1 - 2 * $row_halo) }]
      if { $side eq "north" } {
        set y1 [expr { $y2 - $length }]
      } else {
        set y2 [expr { $y1 + $length }]
      }
      set room $need
    }
    set boxes [list [list $x1 $y1 $x2 $y2]]

    # Spill into the north or south channel
    if { $need > $room } {
      lassign [dict get $channels $side] - sy1 - sy2
      set span [expr { ($need - $room) / ($sy2 - $sy1 - $row_halo) }]
      if { $span > $spill_limit } {
        puts [format "OUTLINE fence %-15s free, %7.1f um2 of cells need %7.1f um2 against %7.1f um2" \
          $unit $area $need $room]
        continue
      }
      set middle [expr { ($x1 + $x2) / 2 }]
      set sx1 [expr { min(max(0.0, $middle - $span / 2), $die_x - $span) }]
      lappend boxes [list $sx1 $sy1 [expr { $sx1 + $span }] $sy2]
    }
  }

  set clash {}
  foreach box $boxes {
    foreach { other other_box } $fence_taken {
      if { [boxes_overlap $box $other_box] } { lappend clash $other }
    }
  }
  if { [llength $clash] } {
    puts [format "OUTLINE fence %-15s free, its span meets %s" $unit [lsort -unique $clash]]
    continue
  }
  make_fence $unit $members $boxes $area [expr { max($need, $room) }]
}

# ======================================================================
# Density caps
# ======================================================================

# A capped channel holds fewer cells during global placement, so that its
# own wires find tracks. The caps go with the fences after global placement,
# because legalization takes a capped area as fully blocked.
foreach { name percent } $channel_density_caps {
  create_blockage -region [dict get $channels $name] -max_density $percent
}

# ======================================================================
# Pins
# ======================================================================

# Root port west, fabric east below the slot SRAMs, IOMMU north, and the
# rest south with the clock at the middle, under the slices' clock pins.
set clock_span  [format "%.3f-%.3f" [expr { $die_width / 2 - 2 }] [expr { $die_width / 2 + 2 }]]

# Each payload bit enters or leaves level with the slice pin that it
# feeds or comes from, so it crosses its end channel in a straight line
# through its register and never runs along the channel. East bits level
# with the register files cross them on M6.
proc align_bus_pins { port_base slice pin_base x avoid_low avoid_high } {
  set block  [ord::get_db_block]
  set master [$slice getMaster]
  set slice_y [ord::dbu_to_microns [[$slice getBBox] yMin]]
  set count 0
  foreach bterm [$block getBTerms] {
    if { ![regexp "^$port_base\\\[(\\d+)\\\]\$" [$bterm getName] - bit] } { continue }
    set mterm [$master findMTerm "$pin_base\[$bit\]"]
    if { $mterm eq "NULL" } { flow_fail "$port_base\[$bit\] has no pin $pin_base\[$bit\] on [$master getName]" }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set y [expr { $slice_y + [ord::dbu_to_microns [expr { ([$shape yMin] + [$shape yMax]) / 2 }]] }]
    if { $y > $avoid_low && $y < $avoid_high } { set layer M6 }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
    incr count
  }
  if { $count == 0 } { flow_fail "no ports match $port_base" }
  puts "PINS $count of $port_base level with [$slice getName]/$pin_base"
}

set slice_top   [expr { $slice_y + $slice_height }]
set sram_top    [expr { [lindex [dict get $channels east] 3] - $sram_gap }]
set header_span [format "%.3f-%.3f" [expr { $slice_top - 11.0 }] $die_height]
set fabric_span [format "%.3f-%.3f" $slice_y [expr { [dict get $sram_bottom east] - 1.0 }]]
align_bus_pins rp_data  [lindex $slices 0] ing_in_data  0.0 0.0 0.0
align_bus_pins rp_be    [lindex $slices 0] ing_in_be    0.0 0.0 0.0
align_bus_pins fab_data [lindex $slices end] egr_out_data $die_width \
  [expr { [dict get $sram_bottom east] - 1.0 }] [expr { $sram_top + 1.0 }]

# Payload registers
# Each register stands in the row of the slice pin that it feeds or reads,
# in one of a few columns, so that every bit crosses its end channel in its
# own row. A free placement left a tenth of them over 30 um from their
# rows, and the vertical wires filled the channel. Beside a register file
# only the column clear of it is free.
proc place_payload_registers { pattern slice pin_base box columns } {
  global row_height site_width payload_register_width
  set block [ord::get_db_block]
  set row   [ord::microns_to_dbu $row_height]
  set width [ord::microns_to_dbu $payload_register_width]
  lassign [lmap value $box { ord::microns_to_dbu $value }] bx1 by1 bx2 by2

  # Rows taken by fixed cells and macros
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [$inst getName] eq [$slice getName] } { continue }
    set ibox [$inst getBBox]
    if { [$ibox xMax] <= $bx1 || [$ibox xMin] >= $bx2 } { continue }
    for { set r [expr { [$ibox yMin] / $row }] } { $r * $row < [$ibox yMax] } { incr r } {
      dict lappend taken $r [list [$ibox xMin] [$ibox xMax]]
    }
  }

  set registers {}
  set slice_y [[$slice getBBox] yMin]
  foreach inst [$block getInsts] {
    if { ![regexp $pattern [$inst getName] - field bit] } { continue }
    set mterm [[$slice getMaster] findMTerm "${pin_base}_$field\[$bit\]"]
    if { $mterm eq "NULL" } { flow_fail "[$inst getName] has no slice pin ${pin_base}_$field\[$bit\]" }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend registers [list $inst [expr { $slice_y + ([$shape yMin] + [$shape yMax]) / 2 }]]
  }

  set count 0
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry inst pin_y
    set home [expr { ($pin_y - $row / 2) / $row }]
    set spot {}
    for { set step 0 } { $step <= 24 && $spot eq "" } { incr step } {
      foreach candidate [lsort -unique [list [expr { $home + $step }] [expr { $home - $step }]]] {
        foreach column $columns {
          set x1 [ord::microns_to_dbu [expr { floor($column / $site_width) * $site_width }]]
          set x2 [expr { $x1 + $width }]
          set free 1
          foreach span [expr { [dict exists $taken $candidate] ? [dict get $taken $candidate] : {} }] {
            if { $x1 < [lindex $span 1] && [lindex $span 0] < $x2 } { set free 0 }
          }
          if { $free } {
            set spot [list $x1 $candidate]
            break
          }
        }
        if { $spot ne "" } { break }
      }
    }
    if { $spot eq "" } { flow_fail "no room for [$inst getName] near its pin" }
    lassign $spot x1 candidate
    dict lappend taken $candidate [list $x1 [expr { $x1 + $width }]]
    $inst setOrient [expr { $candidate % 2 ? "MX" : "R0" }]
    $inst setLocation $x1 [expr { $candidate * $row }]
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "PINS $count payload registers in the rows of [$slice getName]/$pin_base pins"
}

set block [ord::get_db_block]
lassign [dict get $channels east] east_x1
place_payload_registers {^u_ingress/i1_(data|be)\\\[(\d+)\\\]} [lindex $slices 0] ing_in \
  [dict get $channels west] $payload_columns
place_payload_registers {^u_merge/fab_(data|be)\\\[(\d+)\\\]} [lindex $slices end] egr_out \
  [dict get $channels east] [lmap offset $payload_columns { expr { $east_x1 + $offset } }]

set_io_pin_constraint -region left:$header_span -pin_names [get_ports {rp_valid rp_ready rp_addr* rp_rid* rp_pasid*}]
set_io_pin_constraint -region right:$fabric_span -pin_names [get_ports {fab_valid fab_credit fab_addr* fab_be*}]
set_io_pin_constraint -region top:*    -pin_names [get_ports iommu_*]
set_io_pin_constraint -region bottom:$clock_span -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [get_ports csr_*] [get_ports reg_clk] [get_ports *rst_n] \
  [get_ports scan_*] [get_ports test_mode]]
# North and south pins on M5 keep clear of the M5 strap pairs that the grid
# stage lays from the core's west edge, the first strap centred at the
# offset. A pin beside a strap left its wire too close to the strap end:
# 22 of the 25 router markers of trial G of wob-route-4 were such spacings
# between port nets and VSS at the north and south edges.
set core_x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set die_x  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set strap_width [dict get $m5_strap width]
set excluded {}
for { set x [expr { $core_x + [dict get $m5_strap offset] - $strap_width / 2 }] } { $x < $die_x } \
    { set x [expr { $x + [dict get $m5_strap pitch] }] } {
  set low  [expr { max(0.0, $x - $strap_pin_clearance) }]
  set high [expr { min($die_x, $x + 2 * $strap_width + [dict get $m5_strap spacing] + $strap_pin_clearance) }]
  foreach edge {top bottom} { lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high] }
}
puts "PINS [expr { [llength $excluded] / 4 }] M5 strap pairs kept clear of north and south pins"
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 1.0 \
  {*}$excluded
check_pin_sides $pin_sides

save_stage floorplan
