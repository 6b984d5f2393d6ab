# ----------------------------------------------------------------------
# setup.tcl  Settings of the slice partition for every stage
# ----------------------------------------------------------------------

set design    wob_slice
set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib flow.tcl]
set build_dir [file normalize [flow_setting BUILD_DIR]]

set_thread_count [flow_setting FLOW_THREADS 6]

# Supplies and layers
set power_net        VDD
set ground_net       VSS
set signal_layers    M1-M6
set signal_low_layer M2
set clock_layers     M5-M6
set row_height       0.270
set site_width       0.054

# Floorplan
# The slice's shape follows from its area and the top's outline: four slices
# in a row with five 12 um channels across and two along must give 1.2:1.
set core_utilization 0.53
set core_margin      [expr { 4 * $row_height }]
set top_aspect       1.2
set top_slices       4
set top_channel      12.0
set sram_master      fakeregfile_128x64
set sram_halo_x      1.08
set sram_halo_y      0.54
# SRAM origins sit on the least common multiple of the row height and the
# M4 track pitch, so that their M4 pins lie on tracks, which the router needs.
set sram_grid        2.160
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# Power grid
# Rails on M1 and M2 follow the rows, M5 runs north over the SRAMs to their
# M4 supply rails, and M6 carries the pins that the top joins.
set rail_width     0.018
set rail_pitch     [expr { 2 * $row_height }]
set m5_strap       {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap       {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set sram_m5_strap  {width 0.120 spacing 0.072 pitch 2.700 offset 0.600}

# Pins
# East and west pins take every third M4 track and every second M6 track,
# M4 only beside the SRAM columns' gaps and M6 clear of the straps.
set pin_layers       {M4 3 M6 2}
set pin_clearance    0.100
set north_layer      M5
set pin_sides {
  ing_in_*  west  hdr_in_*  west  egr_in_*  west
  ing_out_* east  hdr_out_* east  egr_out_* east
  clk       south
  *         north
}

# Scan
set scan_chains 8
set scan_enable scan_en
set scan_column      4.0

# Placement
set place_density    0.62
set slew_margin      10
set cap_margin       10
set setup_margin     0
set hold_margin      5
