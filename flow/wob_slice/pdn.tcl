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

# ======================================================================
# Pin keep-outs
# ======================================================================

# The top's wires end at the west and east pins on M4 and M6, inside the
# abstract's exact band. Slice wires on the tracks beside a pin there gave
# the top's wire ends end-of-line keep-outs against them (11 in
# wob-signoff-8), so the tracks on both sides of each such pin are blocked
# to pin_keepout_depth um from the edge, and only the pin's own wire meets
# the top there. Straps already hold a track and keep it.
set block [ord::get_db_block]
set keepouts 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getName] ni $pin_keepout_layers } { continue }
      set pitch [$layer getPitchY]
      set half  [expr { [$layer getWidth] / 2 }]
      set depth [ord::microns_to_dbu $pin_keepout_depth]
      if { [$box xMin] == 0 } {
        set x1 0
        set x2 $depth
      } else {
        set x2 [[$block getDieArea] xMax]
        set x1 [expr { $x2 - $depth }]
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach side {-1 1} {
        set y1 [expr { $y + $side * $pitch - $half }]
        set y2 [expr { $y + $side * $pitch + $half }]
        set taken 0
        foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
          foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
              if { [$wire getTechLayer] ne $layer } { continue }
              if { [$wire xMin] < $x2 && [$wire xMax] > $x1 && [$wire yMin] < $y2 && [$wire yMax] > $y1 } {
                set taken 1
              }
            }
          }
        }
        if { $taken } { continue }
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr keepouts
      }
    }
  }
}
puts "PDN $keepouts routing keep-outs beside edge pins"

save_stage pdn
