# ----------------------------------------------------------------------
# pin_metal.tcl  Top wires cleared of slice metal the abstract omits
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set route_low_layer  M2
set route_high_layer M7
set route_minutes    20
set slice_master     wob_slice
set gap_file         [flow_setting ABSTRACT_GAPS]

load_top_corners [flow_setting PIN_METAL_FROM]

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

global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_low_layer -top_routing_layer $route_high_layer \
  -output_drc [stage_file pin_metal drc.rpt] -verbose 1 {*}[tool_options ROUTE_TIME_LIMIT] [expr { 60 * $route_minutes }]
set mended [{*}[tool_options ROUTE_MEND_COMMAND]]
puts "ROUTE markers after mending $mended"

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
