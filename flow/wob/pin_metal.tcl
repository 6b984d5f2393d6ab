# ----------------------------------------------------------------------
# pin_metal.tcl  Top wires cleared of slice metal the abstract omits
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set route_low_layer  M2
set route_high_layer M7
set route_minutes    20
set slice_master     wob_slice
set gap_file         [flow_setting ABSTRACT_GAPS]
# A pin counts as slowed by the route when it is this much slower (ps)
# than on the frozen route: neighbours' coupling moves pins of untouched
# nets by a few hundredths of a picosecond
set slew_rise        0.5

load_top_corners [flow_setting PIN_METAL_FROM]

# ======================================================================
# Slew against the limits
# ======================================================================

# Extracts the route as it stands and reads its parasitics
proc extract_route { name } {
  extract_parasitics -ext_model_file $::extraction_rules {*}[tool_options EXTRACTION_OPTIONS]
  write_spef [stage_file pin_metal $name.spef]
  read_spef [stage_file pin_metal $name.spef]
}

# Slew and capacitance violators, written to a report of the stage, and
# their count
proc report_limits { name } {
  set report [stage_file pin_metal $name.electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set count 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {\(VIOLATED\)\s*$} $line] } { incr count }
  }
  close $stream
  puts "MEND pin metal: $count slew and capacitance violators $name"
  return $count
}

# Pins over the data and clock slew limits less the repair's margin, over
# the corners loaded, as a dictionary of their slews (ps). The limits are
# lowered for the report and set back after it.
proc pins_over_target { name } {
  set keep [expr { 1.0 - $::slew_margin / 100.0 }]
  set clocks [all_clocks]
  set_max_transition [expr { $::longlife_data_transition * $keep }] [current_design]
  set_max_transition -clock_path [expr { $::longlife_clock_transition * $keep }] $clocks
  set report [stage_file pin_metal $name.targets.rpt]
  report_check_types -max_slew -violators > $report
  set_max_transition $::longlife_data_transition [current_design]
  set_max_transition -clock_path $::longlife_clock_transition $clocks
  set pins [dict create]
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew] } {
      dict set pins $pin $slew
    }
  }
  close $stream
  return $pins
}

# Nets of the pins and ports over target that are slower than on the
# frozen route
proc slowed_nets { pins frozen } {
  set block [ord::get_db_block]
  set nets {}
  dict for { pin slew } $pins {
    if { [dict exists $frozen $pin] && $slew <= [dict get $frozen $pin] + $::slew_rise } { continue }
    set name [string map {[ \\[ ] \\]} $pin]
    if { [string first / $pin] < 0 } {
      set sta_net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
      set sta_net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if { $sta_net eq "" } { flow_fail "no net on pin $pin" }
    set net [$block findNet [get_full_name $sta_net]]
    if { $net eq "NULL" } { flow_fail "net [get_full_name $sta_net] of pin $pin not in the database" }
    if { $net ni $nets } { lappend nets $net }
  }
  return $nets
}

# The frozen route's pins over target, which the routes again are held to
extract_route before_route
set frozen_pins [pins_over_target before_route]
report_limits before_route
puts "MEND pin metal: [dict size $frozen_pins] pins over the limits less margin on the frozen route"

# ======================================================================
# Slice metal outside the abstract
# ======================================================================

# The slice's abstract cuts each pin's wire at the edge of its exact band,
# so a short piece of the pin's own metal is left out, and the top's router
# can end another wire on the same track too near it. Each piece becomes
# an obstruction while the touched nets are routed again, and the
# obstructions are taken off before the database is saved.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set gaps {}
set stream [open $gap_file]
foreach line [split [read $stream] "\n"] {
  if { $line eq "" || [string match #* $line] } { continue }
  if { [llength $line] != 5 } { flow_fail "unreadable line in $gap_file: $line" }
  lappend gaps $line
}
close $stream
if { ![llength $gaps] } { flow_fail "$gap_file lists no metal" }

set obstructions {}
set slices 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $slice_master } { continue }
  if { [$inst getOrient] ne "R0" } { flow_fail "[$inst getName] is not placed in R0" }
  incr slices
  lassign [$inst getLocation] origin_x origin_y
  foreach gap $gaps {
    lassign $gap layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } { flow_fail "no layer $layer_name" }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr { $origin_x + [ord::microns_to_dbu $x1] }] [expr { $origin_y + [ord::microns_to_dbu $y1] }] \
      [expr { $origin_x + [ord::microns_to_dbu $x2] }] [expr { $origin_y + [ord::microns_to_dbu $y2] }]]
  }
}
if { $slices != 4 } { flow_fail "$slices instances of $slice_master, not 4" }
puts "MEND pin metal: [llength $obstructions] obstructions over [llength $gaps] pieces of $slices slices"

# ======================================================================
# Nets too near them
# ======================================================================

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file pin_metal before.rpt]
set touched {}
set stream [open [stage_file pin_metal before.rpt]]
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } { continue }
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched } { lappend touched $net }
  }
}
close $stream
set markers [count_markers [stage_file pin_metal before.rpt]]
if { $markers && ![llength $touched] } { flow_fail "$markers router markers name no signal net" }
puts "MEND pin metal: router markers before $markers,\
  nets touched [llength $touched]: [lsort [lmap net $touched { $net getName }]]"

# ======================================================================
# Route
# ======================================================================

# The nets with a pin over its limit less margin on the frozen route give
# way last to the touched nets' new wires, since they have the least slew
# to spare for a detour.
set tight [slowed_nets $frozen_pins {}]
puts "MEND pin metal: [llength $tight] nets with little slew to spare give way last"
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file pin_metal drc.rpt] -verbose 1 {*}[tool_options ROUTE_TIME_LIMIT] [expr { 60 * $route_minutes }] \
  {*}[tool_options ROUTE_FIRST_NETS_OPTION] [lmap net [concat $touched $tight] { $net getName }]
set mended [{*}[tool_options ROUTE_MEND_COMMAND]]
puts "ROUTE markers after mending $mended"

# ======================================================================
# Limits on the wires routed again
# ======================================================================

# The nets that the route left over a slew limit less margin, and slower
# than on the frozen route, are listed for the record; the sign-off's
# electrical check and the flat run judge the limits themselves.
extract_route routed
set left [slowed_nets [pins_over_target routed] $frozen_pins]
puts "MEND pin metal: [llength $left] nets slowed by the route over the limits less margin:\
  [lsort [lmap net $left { $net getName }]]"
report_limits routed
report_corner_timing pin_metal

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file pin_metal after.rpt]
puts "MEND pin metal: router markers with the obstructions [count_markers [stage_file pin_metal after.rpt]]"

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ======================================================================
# Result
# ======================================================================

detailed_route {*}[tool_options ROUTE_CHECK_OPTIONS] -output_drc [stage_file pin_metal check.rpt]
puts "ROUTE router violations [count_markers [stage_file pin_metal check.rpt]]"

check_supplies $power_net $ground_net
save_stage pin_metal
