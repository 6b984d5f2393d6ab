# ----------------------------------------------------------------------
# clock_drivers.tcl  Clock drivers sized to the clock transition limit
# ----------------------------------------------------------------------

# The clock nets' transition limit holds on every pin of a clock net, the
# clock gates' and register files' clock pins included. The trees are
# built on estimated wires, and on the extracted route a clock gate that
# drives its leaf buffers over a long wire, or a register file's clock
# buffer, can break it. Each clock gate or clock buffer whose output net
# has a pin over the limit, less the repair's margin, takes the next larger
# cell of its family, for a few rounds; the callers' detailed placement
# then moves the larger cells into place.

# Next larger cell of a clock driver's family, or "" at the largest
proc clock_driver_ladder { master } {
  foreach ladder { {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
                   {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} } {
    foreach size [lrange $ladder 0 end-1] next [lrange $ladder 1 end] {
      if { [regexp "^${size}_(ASAP7_75t_.*)$" $master - flavour] } { return ${next}_$flavour }
    }
  }
  return ""
}

# Sizes up the clock drivers whose output nets have a pin over limit (ps)
# and returns the count of swaps
proc size_clock_drivers { limit rounds } {
  set block [ord::get_db_block]
  set total 0
  set unread 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set swaps [dict create]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![string match ICG* $master] && ![string match *clkbuf_* [$inst getName]]
           && ![string match *macro_clock_buffer_* [$inst getName]] } { continue }
      set net ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } { set net [$iterm getNet] }
      }
      if { $net eq "" || $net eq "NULL" } { continue }
      set worst 0.0
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
        if { $pin eq "" } { incr unread; continue }
        set slew [get_property $pin slew_max]
        if { $slew > $worst } { set worst $slew }
      }
      if { $worst <= $limit } { continue }
      set next [clock_driver_ladder $master]
      if { $next eq "" } { continue }
      dict set swaps $inst $next
    }
    if { ![dict size $swaps] } { break }
    dict for { inst master } $swaps {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    incr total [dict size $swaps]
  }
  if { $unread } { flow_fail "$unread clock pins not found by the timer" }
  return $total
}

# Sizes the clock drivers to the constraints' clock transition limit less
# margin percent
proc repair_clock_transitions { margin } {
  if { ![info exists ::longlife_clock_transition] } {
    flow_fail "the constraints set no clock transition limit"
  }
  set target [expr { $::longlife_clock_transition * (1.0 - $margin / 100.0) }]
  set sized [size_clock_drivers $target 4]
  puts [format "ECO %d clock drivers sized up for a clock transition of %.1f ps" $sized $target]
}
