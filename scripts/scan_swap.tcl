# ----------------------------------------------------------------------
# scan_swap.tcl  Swap plain flip-flops for scan flip-flops
# ----------------------------------------------------------------------

# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold, which shares its
# CLK, D and QN pins. The database swaps masters only with equal pin counts,
# so each flop is made anew under its own name. Scan enables join the given
# net; scan inputs stay open until the chains are stitched. Returns the
# number swapped.
proc scan_swap_flops { enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  if { $enable eq "NULL" } {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }
  set swapped 0
  set unmatched {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor] } {
      if { [regexp {^DFF} $name] } { lappend unmatched [$inst getName] }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $scan_master eq "NULL" } {
      lappend unmatched [$inst getName]
      continue
    }
    scan_replace_inst $block $inst $scan_master $enable
    incr swapped
  }
  if { [llength $unmatched] } {
    error "scan: [llength $unmatched] flip-flops have no scan twin, such as [lindex $unmatched 0]"
  }
  return $swapped
}

proc scan_replace_inst { block inst master enable } {
  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable
  if { $placed } {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
}
