# ----------------------------------------------------------------------
# pdn.tcl  Power grid of the top from M1 to M9
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# Supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ======================================================================
# Core grid
# ======================================================================

# Rails and the M5 and M6 straps feed the channel cells and stop at the
# slices, whose abstract blocks M1 to M6. M7 crosses the slices to reach
# their M6 pins, and M8 and M9 carry the supply over the whole die, with
# M9 as the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]

# The default via arrays from M6 up break the cut spacing rules, so those
# cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut

# ======================================================================
# Slices
# ======================================================================

# Each slice's grid ends in M6 pins, which the M7 straps cross
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut

# ======================================================================
# SRAMs
# ======================================================================

# SRAM supply pins are M4 bars, which the channel's M5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies $power_net $ground_net floorplan

save_stage pdn
