# ----------------------------------------------------------------------
# flow.tcl  Shared procedures of the layout stages
# ----------------------------------------------------------------------

# ======================================================================
# Settings and files
# ======================================================================

proc flow_setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { flow_fail "the flow needs the setting $name" }
  return $default
}

proc flow_fail { message } {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc stage_file { stage extension } {
  return [file join $::build_dir $stage.$extension]
}

proc read_kit_views {} {
  read_lef [flow_setting TECH_LEF]
  foreach lef [concat [flow_setting CELL_LEFS] [flow_setting MACRO_LEFS]] {
    read_lef $lef
  }
  read_kit_timing
}

proc read_kit_timing {} {
  foreach lib [concat [flow_setting SLOW_LIBS] [flow_setting MACRO_SLOW_LIBS]] {
    read_liberty $lib
  }
}

# Tool options that the flow passes on unread, from the tool layer
proc tool_options { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

# Slow and fast corners in one session, for repair after the clock tree.
# The register files have one typical view, which serves both corners.
proc read_corner_timing {} {
  define_corners slow fast
  foreach corner { slow fast } {
    set libs [flow_setting [string toupper $corner]_LIBS]
    foreach lib [concat $libs [flow_setting MACRO_SLOW_LIBS]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage_corners { stage } {
  read_corner_timing
  read_db [stage_file $stage odb]
  read_constraints [flow_setting SDC_FILE]
  source [flow_setting RC_TCL]
  set_dont_use [flow_setting DONT_USE_CELLS]
}

proc load_stage { stage } {
  read_kit_timing
  read_db [stage_file $stage odb]
  read_constraints [flow_setting SDC_FILE]
  source [flow_setting RC_TCL]
  set_dont_use [flow_setting DONT_USE_CELLS]
}

proc save_stage { stage args } {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  if { "-netlist" in $args } {
    write_verilog -remove_cells [flow_setting NETLIST_SKIP_CELLS] [stage_file $stage v]
  }
}

# ======================================================================
# Constraints
# ======================================================================

# The timer only warns where an SDC object matches nothing, so the warnings
# are caught here and turned into a failure.
proc read_constraints { sdc } {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|no objects).*$} $messages]
  if { [llength $unmatched] } {
    foreach line $unmatched { puts "  $line" }
    flow_fail "[llength $unmatched] constraints in [file tail $sdc] match nothing"
  }
}

proc check_constraints {} {
  tee -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  if { [regexp -line {^.*(unconstrained|unclocked|loop|not connected).*$} $messages line] } {
    flow_fail "constraints are incomplete: $line"
  }
}

# ======================================================================
# Pins
# ======================================================================

# Free places for edge pins on one layer: every few tracks between low and
# high, outside the blocked spans.
proc pin_slots { layer low high every blocked } {
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  set slots {}
  set index 0
  foreach track $grid {
    set y [ord::dbu_to_microns $track]
    if { $y < $low || $y > $high } { continue }
    if { [incr index] % $every } { continue }
    set free 1
    foreach span $blocked {
      if { $y >= [lindex $span 0] && $y <= [lindex $span 1] } { set free 0 }
    }
    if { $free } { lappend slots [list $y $layer] }
  }
  return $slots
}

# Puts a list of ports on the west edge and its mirror list on the east
# edge, port i and mirror i at the same height on the same layer, in list
# order from the south over the free slots.
proc place_mirrored_pins { ports mirror_ports slots } {
  set die [[ord::get_db_block] getDieArea]
  set x_west [ord::dbu_to_microns [$die xMin]]
  set x_east [ord::dbu_to_microns [$die xMax]]
  set slots [lsort -real -index 0 $slots]
  set count [llength $ports]
  if { [llength $slots] < $count } {
    flow_fail "$count ports need more than the [llength $slots] free pin places"
  }
  set step [expr { [llength $slots] / double($count) }]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $slots [expr { int(($i + 0.5) * $step) }]] y layer
    place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $x_west $y] -force_to_die_boundary
    set mirror [lindex $mirror_ports $i]
    if { $mirror ne "" } {
      place_pin -pin_name $mirror -layer $layer -location [list $x_east $y] -force_to_die_boundary
    }
  }
}

# Horizontal strap bands of a grid, widened by a clearance.
proc strap_bands { low high offset pitch width spacing clearance } {
  set bands {}
  for { set y [expr { $low + $offset }] } { $y < $high } { set y [expr { $y + $pitch }] } {
    lappend bands [list [expr { $y - $width - $clearance }] \
                        [expr { $y + 2 * $width + $spacing + $clearance }]]
  }
  return $bands
}

# Puts ports along the north or south edge between two x positions.
proc place_row_pins { edge layer ports low high } {
  set die [[ord::get_db_block] getDieArea]
  set y [ord::dbu_to_microns [expr { $edge eq "north" ? [$die yMax] : [$die yMin] }]]
  foreach port $ports x [spread_heights [llength $ports] $low $high 0.048] {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Vertical spans covered by the macros of a list, halo included.
proc macro_spans { insts halo } {
  set spans {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend spans [list [expr { [ord::dbu_to_microns [$box yMin]] - $halo }] \
                        [expr { [ord::dbu_to_microns [$box yMax]] + $halo }]]
  }
  return $spans
}

# Ports of a bus pattern, bit 0 first.
proc bus_ports { pattern } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      regexp {\[(\d+)\]$} $name -> bit
      if { ![info exists bit] } { set bit 0 }
      lappend ports [list $bit $name]
      unset bit
    }
  }
  return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}

# Heights from low to high at an even step, snapped to a track pitch.
proc spread_heights { count low high pitch } {
  if { $count == 0 } { return {} }
  set step [expr { ($high - $low) / double(max($count, 1)) }]
  set heights {}
  for { set i 0 } { $i < $count } { incr i } {
    set y [expr { $low + ($i + 0.5) * $step }]
    lappend heights [expr { round($y / $pitch) * $pitch }]
  }
  return $heights
}

proc check_pin_sides { rules } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in { POWER GROUND } } { continue }
    set box [lindex [$bterm getBPins] 0]
    if { $box eq "" } {
      puts "  $name has no pin"
      incr faults
      continue
    }
    set rect [lindex [$box getBoxes] 0]
    set side [pin_side $die $rect]
    foreach { pattern wanted } $rules {
      if { [string match $pattern $name] } {
        if { $side ne $wanted } {
          puts "  $name is on the $side edge, not $wanted"
          incr faults
        }
        break
      }
    }
  }
  if { $faults } { flow_fail "$faults pins are on the wrong edge" }
}

proc pin_side { die rect } {
  if { [$rect xMin] <= [$die xMin] } { return west }
  if { [$rect xMax] >= [$die xMax] } { return east }
  if { [$rect yMin] <= [$die yMin] } { return south }
  return north
}

# ======================================================================
# Macros
# ======================================================================

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Stands a list of macros in a column from bottom to top, spread evenly
# over the height between low and high, with each origin on a multiple of
# grid (rows and pin tracks both).
proc place_macro_column { insts x low high orientation grid } {
  set count [llength $insts]
  if { $count == 0 } { return }
  set height [ord::dbu_to_microns [[[lindex $insts 0] getMaster] getHeight]]
  set gap [expr { ($high - $low - $count * $height) / double($count) }]
  if { $gap < 0 } { flow_fail "a column of $count macros does not fit between $low and $high" }
  set index 0
  foreach inst $insts {
    set y [expr { $low + $gap / 2 + $index * ($height + $gap) }]
    set y [expr { max(ceil($low / $grid), round($y / $grid)) * $grid }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr index
  }
}

# Hard placement blockages over each macro and its halo, so global placement
# already keeps cells out of the rows that tapcell cuts there.
proc add_macro_keepouts { insts halo_x halo_y } {
  set block [ord::get_db_block]
  foreach inst $insts {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr { [$box xMin] - [ord::microns_to_dbu $halo_x] }] [expr { [$box yMin] - [ord::microns_to_dbu $halo_y] }] \
      [expr { [$box xMax] + [ord::microns_to_dbu $halo_x] }] [expr { [$box yMax] + [ord::microns_to_dbu $halo_y] }]
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      puts "  $name is not placed"
      incr faults
      continue
    }
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
           || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      puts "  $name lies outside the die"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if { $grid > 0 && ($x % $grid || $y % $grid) } {
      puts "  $name is off the manufacturing grid"
      incr faults
    }
    foreach { other other_box } $boxes {
      if { [$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] \
             && [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1] } {
        puts "  $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $faults } { flow_fail "$faults macro placement faults" }
}

# ======================================================================
# Supplies
# ======================================================================

# Cells are held to the rails only once they are legalized: before that the
# grid alone is checked.
proc check_supplies { power ground { placement legal } } {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni { POWER GROUND } } { continue }
      set net [$iterm getNet]
      set wanted [expr { $type eq "POWER" ? $power : $ground }]
      if { $net eq "NULL" || [$net getName] ne $wanted } {
        if { $faults < 20 } { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
        incr faults
      }
    }
  }
  if { $faults } { flow_fail "$faults supply pins are unconnected" }
  set options [expr { $placement eq "legal" ? {} : {-floorplanning} }]
  foreach net [list $power $ground] {
    if { [catch { check_power_grid -net $net {*}$options } why] } {
      flow_fail "the grid of $net is open: $why"
    }
  }
}

# ======================================================================
# Reports
# ======================================================================

proc report_stage_timing { stage } {
  set report [file join $::build_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 20 -fields { slew capacitance fanout } \
    -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  lassign [cell_mix] cells slvt
  set line [format "%-10s WNS %8.1f ps  TNS %10.1f ps  cells %6d  SLVT %4.1f%%" $stage $wns $tns $cells $slvt]
  puts "TIMING $line"
  set out [open [file join $::build_dir $stage.timing.txt] w]
  puts $out $line
  close $out
  report_design_area
}

# Setup and hold over every corner loaded, with the SLVT share.
proc report_corner_timing { stage } {
  set report [file join $::build_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 20 -fields { slew capacitance fanout } \
    -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
  report_clock_skew >> $report
  set wns  [sta::worst_slack -max]
  set tns  [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  lassign [cell_mix] cells slvt
  set line [format "%-10s WNS %8.1f ps  TNS %10.1f ps  hold %7.1f ps  cells %6d  SLVT %4.1f%%" \
    $stage $wns $tns $hold $cells $slvt]
  puts "TIMING $line"
  set out [open [file join $::build_dir $stage.timing.txt] w]
  puts $out $line
  close $out
  report_design_area
}

# ======================================================================
# Clock tree
# ======================================================================

# Nets of the clock tree from a port through buffers, stopping at clock
# gates, and the ones among them that reach register clock pins.
proc ungated_leaf_nets { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list $net]
  set leaves {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        foreach out [$inst getITerms] {
          if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } { lappend queue [$out getNet] }
        }
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master] } {
        incr sinks
      }
    }
    if { $sinks } { lappend leaves $net }
  }
  return $leaves
}

# Nets of the clock trees above the final buffer level: from the given
# ports through buffers, inverters and clock gates, every net whose loads
# are all buffers, inverters or clock gates of the tree
proc clock_trunk_nets { ports } {
  set block [ord::get_db_block]
  set queue [lmap port $ports { [$block findBTerm $port] getNet }]
  set trunks {}
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK} } {
        foreach out [$inst getITerms] {
          if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } { lappend queue [$out getNet] }
        }
      } else {
        set leaf 1
      }
    }
    if { !$leaf } { lappend trunks $net }
  }
  return $trunks
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } { return $iterm }
  }
  return NULL
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Hangs each macro's clock pins on a buffer of its own, a sibling of the
# nearest leaf buffer of the ungated tree, so the macro is clocked with the
# registers around it. The buffer is given, because the macros' clock pins
# load it far more than a leaf's registers do.
proc hang_macro_clocks { port insts pins buffer_master } {
  set block [ord::get_db_block]
  set drivers [lmap net [ungated_leaf_nets $port] { net_driver $net }]
  if { ![llength $drivers] } { flow_fail "the clock tree of $port has no leaf buffers" }
  set index 0
  foreach inst $insts {
    set clock_pin [$inst findITerm [lindex $pins 0]]
    lassign [iterm_center $clock_pin] x y
    set best {}
    foreach driver $drivers {
      lassign [iterm_center $driver] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $driver] }
    }
    set leaf_buffer [[lindex $best 1] getInst]
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
      if { [$iterm getIoType] eq "INPUT" } { set parent [$iterm getNet] }
    }
    foreach pin $pins { [$inst findITerm $pin] connect $parent }
    set toward [expr { $x < [lindex [iterm_center [lindex $best 1]] 0] ? 1.5 : -1.5 }]
    insert_buffer -buffer_cell $buffer_master \
      -load_pins [lmap pin $pins { get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin }] \
      -location [list [expr { [ord::dbu_to_microns $x] + $toward }] [ord::dbu_to_microns $y]] \
      -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
    incr index
  }
  return $index
}

# ======================================================================
# Routing
# ======================================================================

# Markers in a report of the router's checker, one "violation type" each
proc count_markers { report } {
  if { ![file exists $report] } { flow_fail "no router report $report" }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# ======================================================================
# Power grid
# ======================================================================

# Options of add_pdn_stripe from a dictionary of strap settings.
proc strap_options { strap } {
  set options {}
  dict for { key value } $strap { lappend options -$key $value }
  return $options
}

# ======================================================================
# Netlists
# ======================================================================

# Writes the netlist without some output ports, for an equivalence check
# against RTL that lacks them, and then reloads nothing: call it last.
proc write_netlist_without { file port_base } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if { [string match "$port_base\\\[*" [$bterm getName]] || [$bterm getName] eq $port_base } {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells [flow_setting NETLIST_SKIP_CELLS] $file
}

# Placed standard cells, taps and fill aside, and the share of them in SLVT.
proc cell_mix {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
    incr cells
    if { [string match *_SL [$master getName]] } { incr slvt }
  }
  return [list $cells [expr { $cells ? 100.0 * $slvt / $cells : 0 }]]
}
