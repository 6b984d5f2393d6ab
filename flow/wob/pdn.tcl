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

# The core's M7 straps miss the east register files, which stand between
# the last strap and the die edge, so a pair of their own carries the
# current from the M6 straps over them up to M8.
set east_srams {}
set last_slice [lindex [macros_of $slice_master] end]
foreach sram [macros_of $sram_master] {
  if { [[$sram getBBox] xMin] > [[$last_slice getBBox] xMax] } { lappend east_srams [$sram getName] }
}
define_pdn_grid -name sram_east -voltage_domains CORE -macro -instances $east_srams \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram_east -layer M7 {*}[strap_options $sram_m7_strap]
add_pdn_connect -grid sram_east -layers {M4 M5}
add_pdn_connect -grid sram_east -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid sram_east -layers {M7 M8}

# SRAM supply pins are M4 bars, which the channel's M5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ======================================================================
# Core straps over the slices
# ======================================================================

# The slices' abstract leaves M4 to M6 open between their own wires, so
# pdngen keeps a core M6 strap pair that finds no slice wire in its way
# (the pair in the slices' top 0.7 um) and runs the M5 straps of the north
# channel down to it. Its M6-M7 vias then stand beside the slice grid's
# own and break the V6 cut spacing. Each slice is fed by its own grid, so
# the core's M5 and M6 shapes and their vias are cut back to the slices'
# edges.
set slice_boxes [lmap inst [macros_of $slice_master] { $inst getBBox }]
set trimmed 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set cut_boxes {}
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      set layer [[$box getTechLayer] getName]
      if { $layer ni {M5 M6} } { continue }
      set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      foreach slice $slice_boxes {
        set next {}
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          if { $x1 <= [$slice xMin] || $x0 >= [$slice xMax] || $y1 <= [$slice yMin] || $y0 >= [$slice yMax] } {
            lappend next $piece
            continue
          }
          lappend cut_boxes [list [expr { max($x0, [$slice xMin]) }] [expr { max($y0, [$slice yMin]) }] \
            [expr { min($x1, [$slice xMax]) }] [expr { min($y1, [$slice yMax]) }]]
          if { $layer eq "M6" } {
            if { $x0 < [$slice xMin] } { lappend next [list $x0 $y0 [$slice xMin] $y1] }
            if { $x1 > [$slice xMax] } { lappend next [list [$slice xMax] $y0 $x1 $y1] }
          } else {
            if { $y0 < [$slice yMin] } { lappend next [list $x0 $y0 $x1 [$slice yMin]] }
            if { $y1 > [$slice yMax] } { lappend next [list $x0 [$slice yMax] $x1 $y1] }
          }
        }
        set pieces $next
      }
      if { [llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] } {
        continue
      }
      set tech_layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if { $x1 > $x0 && $y1 > $y0 } { odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 $shape }
      }
      incr trimmed
    }

    # Vias that landed on a removed part
    foreach box [$swire getWires] {
      if { ![$box isVia] } { continue }
      foreach cut $cut_boxes {
        lassign $cut x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          odb::dbSBox_destroy $box
          incr trimmed
          break
        }
      }
    }
  }
}
puts "PDN $trimmed core shapes and vias cut back to the slices' edges"

# ======================================================================
# Straps under edge pins
# ======================================================================

# The pins go on the die's edges before the grid exists, and the M5 straps
# of the ground net run out to the die's edge to reach the last rail, so a
# north or south pin on M5 can land on one (three pins were shorted to VSS
# in wob-signoff-3). Each such strap end is cut back to clear the pin by
# the layer's spacing, with the vias under the cut part.
set pin_clearance 0.048
set clear [ord::microns_to_dbu $pin_clearance]
set cut_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set pin_layer [$pin_box getTechLayer]
      set px0 [expr { [$pin_box xMin] - $clear }]
      set px1 [expr { [$pin_box xMax] + $clear }]
      set py0 [expr { [$pin_box yMin] - $clear }]
      set py1 [expr { [$pin_box yMax] + $clear }]
      foreach net_name [list $power_net $ground_net] {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
          set removed {}
          foreach box [$swire getWires] {
            if { [$box isVia] || [$box getTechLayer] ne $pin_layer } { continue }
            if { [$box xMax] <= $px0 || [$box xMin] >= $px1 || [$box yMax] <= $py0 || [$box yMin] >= $py1 } {
              continue
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if { $y1 - $py1 > $py0 - $y0 } {
              lappend removed [list $x0 $y0 $x1 $py1]
              set y0 $py1
            } else {
              lappend removed [list $x0 $py0 $x1 $y1]
              set y1 $py0
            }
            if { $y1 > $y0 } { odb::dbSBox_create $swire $pin_layer $x0 $y0 $x1 $y1 $shape }
            incr cut_pins
          }

          # Vias that met the strap on the removed part
          foreach part $removed {
            lassign $part x0 y0 x1 y1
            foreach box [$swire getWires] {
              if { ![$box isVia] } { continue }
              if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
                continue
              }
              set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
              if { $pin_layer in [list [$via getBottomLayer] [$via getTopLayer]] } { odb::dbSBox_destroy $box }
            }
          }
        }
      }
    }
  }
}
puts "PDN $cut_pins strap ends cut back from edge pins"

check_supplies $power_net $ground_net floorplan

save_stage pdn
