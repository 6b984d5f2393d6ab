# ----------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placed location
# ----------------------------------------------------------------------

# Cuts the placed scan flip-flops into one horizontal band a chain, of
# equal counts, and snakes through each band in columns. ASAP7's scan flops
# have QN only, so each stage inverts the shifted data.
proc scan_stitch_chains { chains scan_in scan_out column_width } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if { $count < $chains } { error "scan: $count scan flops for $chains chains" }
  set flops [lsort -integer -index 2 $flops]
  set column [ord::microns_to_dbu $column_width]
  set lengths {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set lane [expr { $x / $column }]
      lappend band [list $inst $lane [expr { $lane % 2 ? -$y : $y }]]
    }
    # lsort is stable, so the second sort keeps the snake order in each column
    set band [lsort -integer -index 2 $band]
    set band [lsort -integer -index 1 $band]
    set previous [scan_port_net $block "$scan_in\[$chain\]"]
    foreach entry $band {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if { [$si getNet] ne "NULL" } { $si disconnect }
      $si connect $previous
      set previous [scan_output_net $block [$inst findITerm QN]]
    }
    scan_drive_port $block "$scan_out\[$chain\]" $previous
    lappend lengths [llength $band]
  }
  return $lengths
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { error "scan: no port $name" }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low: the tie cell goes, and the port is
# moved onto the net of the chain's last stage.
proc scan_drive_port { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { error "scan: no port $name" }
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } { odb::dbNet_destroy $old }
  }
  $bterm connect $net
}
