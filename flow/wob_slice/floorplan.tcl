# ----------------------------------------------------------------------
# floorplan.tcl  Outline, pins, SRAM columns and taps of the slice
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit_views
read_verilog [flow_setting NETLIST]
link_design $design
read_constraints [flow_setting SDC_FILE]
source [flow_setting RC_TCL]
check_constraints

# ======================================================================
# Outline
# ======================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
# Top outline: n * (w + 2m) + (n + 1) * c = aspect * (h + 2m + 2c), with
# w * h equal to the core area, gives a quadratic in the core width w.
set core_area [expr { ($cell_area + $macro_area) / $core_utilization }]
set quad_a    [expr { double($top_slices) / $top_aspect }]
set quad_b    [expr { (2.0 * $top_slices * $core_margin + ($top_slices + 1) * $top_channel) / $top_aspect \
  - 2.0 * $core_margin - 2.0 * $top_channel }]
set core_width  [expr { (-$quad_b + sqrt($quad_b * $quad_b + 4.0 * $quad_a * $core_area)) / (2.0 * $quad_a) }]
set core_width  [expr { ceil($core_width / (2 * $site_width)) * 2 * $site_width }]
set core_height [expr { ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height }]
set die_width  [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source [flow_setting TRACKS_TCL]
set_routing_layers -signal $signal_low_layer-[lindex [split $signal_layers -] end] -clock $clock_layers

# ======================================================================
# SRAM columns
# ======================================================================

# Pairs of SRAMs share a row, in name order from the south: the west one is
# mirrored so that both pin edges face the logic between the columns.
set srams [macros_of $sram_master]
set west_srams {}
set east_srams {}
foreach { west east } $srams {
  lappend west_srams $west
  if { $east ne "" } { lappend east_srams $east }
}
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set core_low   $core_margin
set core_high  [expr { $core_margin + $core_height }]
place_macro_column $west_srams $core_margin $core_low $core_high MY $sram_grid
place_macro_column $east_srams [expr { $core_margin + $core_width - $sram_width }] \
  $core_low $core_high R0 $sram_grid
add_macro_keepouts $srams $sram_halo_x $sram_halo_y
check_macros

# ======================================================================
# Pins
# ======================================================================

# Ingress and egress bits of one lane sit side by side, lanes in the order of
# the payload words, so each word meets its SRAM row. Every output leaves at
# the height of its input.
set west_ports {}
foreach port [concat [bus_ports ing_in_data*] [bus_ports ing_in_be*]] {
  lappend west_ports $port [string map {ing_ egr_} $port]
}
foreach pattern {egr_in_line* egr_in_valid ing_in_valid ing_in_hop* hdr_in_*} {
  foreach port [bus_ports $pattern] {
    if { $port ni $west_ports } { lappend west_ports $port }
  }
}
set east_ports [lmap port $west_ports { string map {_in_ _out_} $port }]
set sram_spans [concat [macro_spans $west_srams $sram_halo_x] [macro_spans $east_srams $sram_halo_x]]
set m6_bands [strap_bands $core_low $core_high [dict get $m6_strap offset] [dict get $m6_strap pitch] \
  [dict get $m6_strap width] [dict get $m6_strap spacing] $pin_clearance]
set slots [concat \
  [pin_slots M4 $core_low $core_high [dict get $pin_layers M4] $sram_spans] \
  [pin_slots M6 $core_low $core_high [dict get $pin_layers M6] $m6_bands]]
place_mirrored_pins $west_ports $east_ports $slots

set die_middle [expr { $die_width / 2 }]
place_pin -pin_name clk -layer $north_layer -location [list $die_middle 0] -force_to_die_boundary

set north_ports {}
foreach pattern {wake_* grant adv_count* slot_* free_entry rst_n scan_en scan_in* scan_out*} {
  lappend north_ports {*}[bus_ports $pattern]
}
place_row_pins north $north_layer $north_ports \
  [expr { $core_margin + $sram_width }] [expr { $core_margin + $core_width - $sram_width }]
check_pin_sides $pin_sides

# ======================================================================
# Taps
# ======================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

save_stage floorplan
