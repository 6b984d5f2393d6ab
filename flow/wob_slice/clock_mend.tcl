# ----------------------------------------------------------------------
# clock_mend.tcl  Clock nets' transition limit on the routed slice
# ----------------------------------------------------------------------

# The clock stage hangs both clock pins of each register file (25 fF
# each) on one BUFx12f, whose output then reads about 55 ps at SS against
# the specification's 40 ps on clock nets, and some nets of the tree's
# middle level read just over it. On the routed slice, each register file
# clock pin gets a buffer of its own on the same parent net, and the driver
# of every clock net still over the target is sized up a step, until the
# extracted wires read no clock pin over it. Only the new and resized cells
# move, and only their nets are routed again.

source [file join [file dirname [info script]] setup.tcl]

set extraction_rules  [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set route_low_layer   M2
set route_high_layer  [lindex [split $signal_layers -] end]
set sram_clock_pins   {rclk wclk}
set split_pin         wclk
set split_buffer      BUFx12f_ASAP7_75t_SL
# Clock buffer sizes, smallest first: a driver goes one step up a round
set size_ladder       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The specification's clock limit is 40 ps; the flow aims 2 ps under it,
# since the sign-off extraction read up to 0.1 ps more than the flow's.
set slew_target       38.0
set rounds            3

load_stage_corners eco
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

# Drivers of clock nets that have a pin over the target at any corner
# loaded, from a violators report with the clock limit lowered to the
# target. Each row is a pin, its limit, slew and slack.
proc clock_slew_drivers { target } {
  set_max_transition -clock_path $target [all_clocks]
  with_output_to_variable text { report_check_types -max_slew -violators }
  read_constraints [flow_setting SDC_FILE]
  set_propagated_clock [all_clocks]
  set drivers {}
  set pins 0
  set worst 0.0
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew] } {
      continue
    }
    # Data pins keep the data limit; only pins under the lowered limit count
    if { abs($limit - $target) > 0.01 } { continue }
    incr pins
    set worst [expr { max($worst, $slew) }]
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } { flow_fail "clock net of $pin has no single driver" }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  return [list $pins $worst [dict keys $drivers]]
}

proc extract_and_read { name } {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [stage_file clock_mend $name.spef]
  read_spef [stage_file clock_mend $name.spef]
}

# Legalizes the given cells alone: every other placed cell is locked.
proc legalize_only { names } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc route_changes { round } {
  global route_low_layer route_high_layer
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
    -output_drc [stage_file clock_mend drc$round.rpt] -verbose 1
}

extract_and_read before
lassign [clock_slew_drivers $slew_target] pins worst drivers
puts [format "CLOCK before: %d clock pins over %.1f ps, worst %.1f ps, %d drivers" \
  $pins $slew_target $worst [llength $drivers]]

# ======================================================================
# Register files: a buffer for each clock pin
# ======================================================================

set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $split_buffer]
if { $split_master eq "NULL" } { flow_fail "no master $split_buffer" }

remove_fillers
global_route -start_incremental

set moved {}
set split 0
foreach sram [macros_of $sram_master] {
  set pin [$sram findITerm $split_pin]
  set net [$pin getNet]
  if { $net eq "NULL" } { flow_fail "[$sram getName]/$split_pin is not connected" }
  set buffer [[net_driver $net] getInst]
  if { ![string match macro_clock_buffer_* [$buffer getName]] } {
    flow_fail "[$sram getName]/$split_pin is driven by [$buffer getName], not by its register file buffer"
  }
  set loads 0
  foreach iterm [$net getITerms] { if { [$iterm getIoType] eq "INPUT" } { incr loads } }
  if { $loads != [llength $sram_clock_pins] } {
    flow_fail "[$buffer getName] drives $loads pins, not the [llength $sram_clock_pins] of [$sram getName]"
  }
  set parent [[$buffer findITerm A] getNet]
  # The new buffer stands beside the first, on the side away from the file
  set box [$buffer getBBox]
  lassign [iterm_center $pin] pin_x pin_y
  set step [expr { [$box xMin] < $pin_x ? -[$split_master getWidth] : [$split_master getWidth] }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 + $step }]
  $pin disconnect
  $pin connect $parent
  set index [string range [$buffer getName] [string length macro_clock_buffer_] end]
  insert_buffer -buffer_cell $split_buffer \
    -load_pins [get_pins [string map {[ \\[ ] \\]} [$sram getName]]/$split_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name macro_clock_buffer_${index}_$split_pin -net_name macro_clock_${index}_$split_pin
  incr split
}
foreach inst [$block getInsts] {
  if { [string match macro_clock_buffer_*_$split_pin* [$inst getName]] } { lappend moved [$inst getName] }
}
if { [llength $moved] != $split } { flow_fail "[llength $moved] new buffers found, $split made" }
puts "CLOCK $split register file clock pins moved to a buffer of their own"

# ======================================================================
# Rounds: size up the drivers of clock nets over the target
# ======================================================================

# The first round sizes from the wires before the split, which lower the
# load of each register file buffer and raise that of its parent net.
set sized {}
for { set round 1 } { $round <= $rounds } { incr round } {
  if { $round > 1 } {
    extract_and_read round$round
    lassign [clock_slew_drivers $slew_target] pins worst drivers
    puts [format "CLOCK round %d: %d clock pins over %.1f ps, worst %.1f ps, %d drivers" \
      $round $pins $slew_target $worst [llength $drivers]]
    if { $pins == 0 } { break }
    remove_fillers
    global_route -start_incremental
  }
  set changed {}
  foreach name $drivers {
    # The split buffers drive one pin each now; the next round judges them
    if { $round == 1 && [string match macro_clock_buffer_* $name] } { continue }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $size_ladder $master]
    if { $step < 0 } {
      puts "CLOCK $name is a $master, outside the clock buffer sizes, and is left"
      continue
    }
    if { $step == [llength $size_ladder] - 1 } {
      puts "CLOCK $name is already a [lindex $size_ladder end]"
      continue
    }
    set bigger [lindex $size_ladder [expr { $step + 1 }]]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set sized $name $bigger
    lappend changed $name
    puts "CLOCK round $round: $name $master -> $bigger"
  }
  if { ![llength $moved] && ![llength $changed] } { break }
  legalize_only [concat $moved $changed]
  set moved {}
  route_changes $round
}
puts "CLOCK [dict size $sized] clock drivers sized up"

# ======================================================================
# Fill, check and result
# ======================================================================

set fill_masters {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file clock_mend check.rpt]
set markers [count_markers [stage_file clock_mend check.rpt]]
puts "ROUTE router violations $markers"
if { $markers } { flow_fail "$markers router violations are left" }

extract_and_read after
report_corner_timing clock_mend
lassign [clock_slew_drivers $slew_target] pins worst drivers
puts [format "CLOCK result: %d clock pins over %.1f ps, worst %.1f ps" $pins $slew_target $worst]
report_check_types -max_slew -violators > [stage_file clock_mend electrical.rpt]

check_supplies $power_net $ground_net
save_stage clock_mend
