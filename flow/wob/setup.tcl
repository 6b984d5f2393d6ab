# ----------------------------------------------------------------------
# setup.tcl  Settings of the top level for every stage
# ----------------------------------------------------------------------

set design    wob
set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib flow.tcl]
set build_dir [file normalize [flow_setting BUILD_DIR]]

set_thread_count [flow_setting FLOW_THREADS 6]

# Supplies and layers
set power_net         VDD
set ground_net        VSS
set signal_layers     M2-M7
set clock_layers      M6-M7
set clock_wire_layers {M6 M7}
set reset_layers      M6-M7
set row_height        0.270
set site_width        0.054

# Floorplan
# Slice positions snap to the least common pitch of the routing tracks, so
# the slices' own pins land on the top's tracks (vertical M3 M5 M7,
# horizontal M4 M6).
set channel       12.0
set track_x       0.576
set track_y       0.192
set slice_master  wob_slice
set row_halo      0.5
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

# SRAMs
# The page table's last-page pair stands in the slice 0-1 channel and the
# merge's physical-page pair in the east channel, both at the north end.
# A pair in the middle of its channel splits the unit's logic in two, and
# one at the south end of the slice 0-1 channel stretches the loop from
# the I3 slot register through the slot manager.
set sram_master   fakeregfile_64x64
set sram_gap      1.0
set sram_halo     0.5
# The east pair stands nearly flush with the die edge, where the fabric
# pins beside it are on M6, so that a payload register fits in each row
# between it and slice 3. The slice 0-1 pair keeps a gap to slice 1, whose
# M4 bus pins are reached there.
set sram_groups {
  gap01  u_page_table*  1.0
  east   u_merge*       0.2
}

# Unit fences
# Each unit is fenced to its home channel and, where the home is too small
# at fence_utilization, a span of the north or south channel beside it,
# centred on the home and at most spill_limit wide. A unit that needs more,
# or whose span would meet another fence, is left to global placement. A
# home in the north or south channel is a span centred on the channel named
# in the last column. The register port stands in the south channel's east
# end, since the slot manager, grown by the fence, spills into the south
# channel beside the slice 2-3 channel, which the register port filled. The ingress queue sits at the north end of its
# channel, next to the owner tags that it reads. The IOMMU port is left
# free, so that its response register can stand between the north pins and
# the slot state it wakes.
#
# The slot manager and the page table are left free as well. Fenced to the
# slice 1-2 and 2-3 channels at 65%, the slot manager placed 205 ps worse
# than free. The page table's per-row owner compare makes its north span
# 151 um long, and fenced there it placed 265 ps worse than free.
set fence_utilization [flow_setting FENCE_UTILIZATION 0.70]
set spill_limit       [flow_setting SPILL_LIMIT 200.0]
set unit_fences {
  u_ingress       west   north
  u_csr           south  east
  u_merge         east   north
}

# The ingress payload registers stand in the rows of their pins, outside
# the ingress fence, in columns wide enough for a scan flop and its
# output inverter.
set fence_free             {u_ingress/i1_data* u_ingress/i1_be*}
set payload_columns        {0.7 3.3 6.0 8.7}
set payload_register_width 1.35

# Cell density caps of channels in global placement, in percent. A cap
# of 42% on the slice 1-2 channel left more overflow after repair than
# none (wob-place-5).
set channel_density_caps {}

# Grant arbiter
# The merge's grant and credit registers, with the logic that feeds them,
# are fenced in the north channel centred on the slices' adv_count pins,
# since the grant loop runs from those pins back to the slices' grant pins
# in one cycle. Its fence is sized at a quarter of the usual utilization,
# because its 127 cells would fill a 2 um span before their flops gain
# scan.
set arbiter_registers   {grant grant_previous grant_oldest last_granted credits}
set arbiter_pins        {adv_count* grant}
set arbiter_utilization [expr { $fence_utilization / 4 }]

# Pins
set pin_layers {M4 M5}
# North and south pins stand this far from the M5 straps
set strap_pin_clearance 0.100
set pin_sides {
  rp_*      west
  fab_*     east
  iommu_*   north
  *         south
}

# Power grid
# M8 and M9 carry nothing else, so their straps stand three times closer
# than at first. At 21.6 um the current of each slice ran up to 11 um along
# M7 and M8 (0.4 ohm a square) between crossings, which gave 9.8 of the
# 17.4 mV of drop at slice 0 (wob-signoff-2). The rest lies on the slice's
# M6 pins between the M7 straps, whose pitch the top's routing over the
# slices fixes. The M8 and M9 straps are 2.0 um wide, the layers' widest: at 1.6 um the drop
# was 1.51% on VDD against 1.5% (wob-signoff-3), and those layers carry no
# signals.
set rail_width  0.018
set rail_pitch  [expr {2 * $row_height}]
set m5_strap    {width 0.120 spacing 0.072 pitch 2.880  offset 1.200}
set m6_strap    {width 0.288 spacing 0.096 pitch 5.400  offset 0.513}
set m7_strap    {width 0.544 spacing 0.128 pitch 10.800 offset 2.000}
set m8_strap    {width 2.000 spacing 1.000 pitch 7.200  offset 4.000}
set m9_strap    {width 2.000 spacing 1.000 pitch 7.200  offset 6.000}
set sram_m7_strap {width 0.544 spacing 0.128 pitch 4.000 offset 2.500}
set m6_m7_cut   {0.080 0.080}
set m8_m9_cut   {0.114 0.114}

# Scan
# Chains 0 to 7 take the core-clock flops in horizontal bands and then the
# slices' chains of the same index; chain 8 takes the register-clock flops.
set scan_chains      8
set scan_enable      scan_en
set scan_column      4.0
set register_chain   8
set register_clock   reg_clk

# Placement
set place_density 0.60
set slew_margin   10
set cap_margin    10
set setup_margin  0
set hold_margin   5

# Input ports that meet logic get this buffer, this far inside the die
set clock_ports        {clk reg_clk}
set port_buffer_master BUFx4_ASAP7_75t_R
set port_buffer_inset  1.5

# Hold repair may use the kit's delay cells, which the flow's list of
# barred cells keeps out of synthesis and every other repair: a root-port
# bit needs about 70 ps at the fast corner, seven buffers or two of these.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock tree
set sram_clock_pins {rclk wclk}

# Routing
set route_adjustment 0.20
set detail_route_wns -200

# The repaired global route leaves 1,000 to 3,000 gcells over capacity,
# most in the slice 1-2 channel and at the slice edges that face it, where
# the slices' bus pins leave few horizontal tracks. Detailed routing starts
# at up to this many gcells over capacity and this setup slack, so that the
# stage always ends with a routed database, and the router's own count of
# violations decides it.
set route_overflow_limit 4000


# ======================================================================
# Corners
# ======================================================================

# Slow and fast corners in one session, each with the slice view of its
# own corner. The register files' typical view serves both. Port budgets
# follow the tree once it is built.
proc load_top_corners { stage { tree_built 1 } } {
  define_corners slow fast
  foreach corner { slow fast } {
    set libs [concat [flow_setting [string toupper $corner]_LIBS] [flow_setting SRAM_LIBS] \
      [flow_setting SLICE_[string toupper $corner]_LIB]]
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_file $stage odb]
  if { $tree_built } { set ::clock_tree_built 1 }
  read_constraints [flow_setting SDC_FILE]
  source [flow_setting RC_TCL]
  set_dont_use [flow_setting DONT_USE_CELLS]
  if { $tree_built } { set_propagated_clock [all_clocks] }
}

# Gcells over capacity in a global route's congestion report, which the
# router leaves unwritten when there are none
proc congested_gcells { report } {
  if { ![file exists $report] } { return 0 }
  return [count_markers $report]
}

# ======================================================================
# Channels
# ======================================================================

# Channel boxes {x1 y1 x2 y2} in um, from the die and the placed slices
proc channel_boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]

  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wob_slice"} {
      set box [$inst getBBox]
      lappend edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  set edges [lsort -real -index 0 $edges]
  lassign [lindex $edges 0] - bottom - top

  set boxes [dict create]
  dict set boxes west  [list 0 $bottom [lindex $edges 0 0] $top]
  foreach k {0 1 2} {
    dict set boxes gap$k[expr {$k + 1}] \
      [list [lindex $edges $k 2] $bottom [lindex $edges [expr {$k + 1}] 0] $top]
  }
  dict set boxes east  [list [lindex $edges 3 2] $bottom $die_x $top]
  dict set boxes north [list 0 $top $die_x $die_y]
  dict set boxes south [list 0 0 $die_x $bottom]
  return $boxes
}

# Standard-cell area in each channel over the room that its macros leave
proc report_channel_utilization {} {
  set block [ord::get_db_block]
  puts [format "%-8s %10s %10s %8s %7s" channel room_um2 cells_um2 cells util]
  dict for {name box} [channel_boxes] {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set room [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
        continue
      }
      set inst_area [expr {double([$inst_box dx]) * [$inst_box dy]}]
      if {[[$inst getMaster] isBlock]} {
        set room [expr {$room - $inst_area}]
      } elseif {![[$inst getMaster] isFiller]} {
        set area [expr {$area + $inst_area}]
        incr count
      }
    }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "%-8s %10.1f %10.1f %8d %6.1f%%" $name [expr {$room / $dbu2}] \
      [expr {$area / $dbu2}] $count [expr {100.0 * $area / $room}]]
  }
}

# Cells of each unit by channel, as a share of the unit's own area
proc report_unit_channels {} {
  set block [ord::get_db_block]
  set channels [channel_boxes]
  set names [dict keys $channels]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } { continue }
    if { ![regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit] || [string match u_slice* $unit] } {
      set unit top
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set where other
    dict for { name channel } $channels {
      lassign $channel x1 y1 x2 y2
      if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
        set where $name
        break
      }
    }
    dict incr area $unit,total [expr { [$box dx] * [$box dy] }]
    dict incr area $unit,$where [expr { [$box dx] * [$box dy] }]
  }
  set units [lsort -unique [lmap key [dict keys $area] { lindex [split $key ,] 0 }]]
  puts [format "%-16s %9s %s" unit area_um2 [join [lmap name $names { format %6s $name }] ""]]
  set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  foreach unit $units {
    set total [dict get $area $unit,total]
    set row [format "%-16s %9.1f " $unit [expr { $total / $dbu2 }]]
    foreach name $names {
      set part [expr { [dict exists $area $unit,$name] ? [dict get $area $unit,$name] : 0 }]
      append row [format "%5.0f%%" [expr { 100.0 * $part / $total }]]
    }
    puts $row
  }
}

# Share of each layer's tracks that the global route's guides take up in
# each channel, a guide counting its length along the layer's direction.
# The slices' areas are left out, since their own routing is not seen here.
proc report_channel_wires {} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set layers {M2 M3 M4 M5 M6 M7}
  set channels [channel_boxes]

  set used [dict create]
  set guides 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } { continue }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if { $layer ni $layers } { continue }
      incr guides
      set box [$guide getBox]
      dict for { name channel } $channels {
        lassign [lmap value $channel { ord::microns_to_dbu $value }] x1 y1 x2 y2
        set dx [expr { min([$box xMax], $x2) - max([$box xMin], $x1) }]
        set dy [expr { min([$box yMax], $y2) - max([$box yMin], $y1) }]
        if { $dx <= 0 || $dy <= 0 } { continue }
        set horizontal [expr { [[$tech findLayer $layer] getDirection] eq "HORIZONTAL" }]
        dict incr used $name,$layer [expr { $horizontal ? $dx : $dy }]
      }
    }
  }
  if { $guides == 0 } { flow_fail "no route guides to measure" }

  puts [format "%-8s %s" channel [join [lmap layer $layers { format %6s $layer }] ""]]
  dict for { name channel } $channels {
    lassign [lmap value $channel { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set row [format "%-8s" $name]
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set pitch [$tech_layer getPitch]
      if { [$tech_layer getDirection] eq "HORIZONTAL" } {
        set capacity [expr { double($y2 - $y1) / $pitch * ($x2 - $x1) }]
      } else {
        set capacity [expr { double($x2 - $x1) / $pitch * ($y2 - $y1) }]
      }
      set length [expr { [dict exists $used $name,$layer] ? [dict get $used $name,$layer] : 0 }]
      append row [format "%5.1f%%" [expr { 100.0 * $length / $capacity }]]
    }
    puts $row
  }
}
