# ----------------------------------------------------------------------
# pdn.tcl  Power grid of the slice up to M6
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

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ======================================================================
# SRAM grid
# ======================================================================

# Denser M5 straps over each SRAM land on its M4 supply rails. The grid has
# no halo, because the core straps must reach the rails of the row that
# borders each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 {*}[strap_options $sram_m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies $power_net $ground_net

save_stage pdn
