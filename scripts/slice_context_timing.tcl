# ----------------------------------------------------------------------
# slice_context_timing.tcl  Slice timing under the top's wires
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow wob_slice setup.tcl]

set corner    [flow_setting CONTEXT_CORNER]
set instance  [flow_setting CONTEXT_INSTANCE]
set top_def   [flow_setting CONTEXT_DEF]
set out_dir   [flow_setting CONTEXT_DIR]
set mode      [flow_setting SIGNOFF_MODE func]
set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set run [file join $out_dir $instance.$mode.$corner]

foreach file [list [stage_file final odb] $top_def $extraction_rules] {
  if { ![file readable $file] } { flow_fail "cannot read $file" }
}
if { $corner ni {slow fast} } { flow_fail "unknown corner $corner" }
file mkdir $out_dir

# ======================================================================
# Slice database and constraints
# ======================================================================

# One corner a session, as for the views. The register files' typical
# view serves both corners.
foreach lib [concat [flow_setting [string toupper $corner]_LIBS] [flow_setting MACRO_SLOW_LIBS]] {
  read_liberty $lib
}
read_db [stage_file final odb]

set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
source [flow_setting RC_TCL]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ======================================================================
# Extraction and figures
# ======================================================================

# Extracts the block as it stands, times it, and returns the figures with
# the capacitance of every signal net.
proc measure { label } {
  global block extraction_rules run corner
  if { [catch { extract_parasitics -ext_model_file $extraction_rules } why] } {
    flow_fail "extraction $label failed: $why"
  }
  # The timer takes the extraction through a SPEF written and read back.
  # The file is large and is deleted at once.
  set spef $run.$label.spef
  write_spef $spef
  read_spef $spef
  file delete $spef

  set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
  set check [expr { $corner eq "slow" ? "max" : "min" }]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_${check}_rise]
    if { $arrival ne "" && [string is double $arrival] } { lappend arrivals $arrival }
  }
  if { ![llength $arrivals] } { flow_fail "no clock arrival at the registers ($label)" }
  set arrivals [lsort -real $arrivals]
  dict set figures clock_first  [lindex $arrivals 0]
  dict set figures clock_last   [lindex $arrivals end]
  dict set figures clock_spread [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]
  dict set figures sinks [llength $arrivals]

  set caps [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    dict set caps [$net getName] [$net getTotalCapacitance 0 1]
  }
  dict set figures caps $caps

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $run.$label.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $run.$label.rpt
  return $figures
}

set alone [measure alone]

# ======================================================================
# Top's wires over the instance
# ======================================================================

# Default widths of the layers, and those of the top's own rules
set context_layers {M4 M5 M6 M7}
set dbu [$tech getDbUnitsPerMicron]
foreach name $context_layers {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } { flow_fail "the kit has no layer $name" }
  dict set layer_width $name [$layer getWidth]
}

set stream [open $top_def]
set section ""
set rule_widths [dict create]
set statement ""
set wires {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*(COMPONENTS|NETS|NONDEFAULTRULES)\s} $line -> name] } {
    set section $name
    continue
  }
  if { [regexp {^\s*END\s+(\S+)} $line] } {
    set section ""
    continue
  }
  if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units] && $units != $dbu } {
    flow_fail "the top's DEF is in $units units a micron, the slice in $dbu"
  }

  switch -- $section {
    NONDEFAULTRULES {
      if { [regexp {^\s*-\s+(\S+)} $line -> rule] } { continue }
      if { [regexp {\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)} $line -> name width] } {
        dict set rule_widths $rule $name $width
      }
    }
    COMPONENTS {
      if { [regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
              $line -> name master x y orientation] && $name eq $instance } {
        set origin [list $x $y $orientation $master]
      }
    }
    NETS {
      append statement " " $line
      if { ![regexp {;\s*$} $line] } { continue }
      if { [regexp "\\m([join $context_layers |])\\M" $statement] } {
        lappend wires $statement
      }
      set statement ""
    }
  }
}
close $stream

if { ![info exists origin] } { flow_fail "$instance is not among the components of $top_def" }
lassign $origin origin_x origin_y orientation master
if { $master ne $design } { flow_fail "$instance is a $master, not a $design" }
if { $orientation ni {N R0} } { flow_fail "$instance stands $orientation; only N is handled" }

# The instance's box in the top, and the shift into the slice's own frame
set box_x0 $origin_x
set box_y0 $origin_y
set box_x1 [expr { $origin_x + [$die dx] }]
set box_y1 [expr { $origin_y + [$die dy] }]
set shift_x [expr { [$die xMin] - $origin_x }]
set shift_y [expr { [$die yMin] - $origin_y }]

# Rectangles of one routed net on the context layers, in top coordinates.
# Paths follow the DEF grammar: a layer after ROUTED or NEW, points with
# an optional extension, RECT patches relative to the last point, and via
# names, whose metal is left out. The router starts a new path after every
# via, so points that follow a via on the same path are only counted.
proc net_rectangles { statement } {
  global context_layers layer_width rule_widths dropped
  set tokens [regexp -all -inline {\S+} $statement]
  set rule ""
  set rule_at [lsearch -exact $tokens NONDEFAULTRULE]
  if { $rule_at >= 0 } { set rule [lindex $tokens [expr { $rule_at + 1 }]] }

  set rectangles {}
  set layer ""
  set width ""
  set last {}
  set after_via 0
  set count [llength $tokens]
  for { set i 0 } { $i < $count } { incr i } {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - FIXED - COVER - NOSHIELD - NEW {
        set layer [lindex $tokens [incr i]]
        set last {}
        set width ""
        set after_via 0
        if { $layer in $context_layers } {
          set width [dict get $layer_width $layer]
          if { $rule ne "" && [dict exists $rule_widths $rule $layer] } {
            set width [dict get $rule_widths $rule $layer]
          }
        }
      }
      TAPER {
        if { $width ne "" } { set width [dict get $layer_width $layer] }
      }
      TAPERRULE - STYLE - MASK {
        incr i
      }
      VIRTUAL {
        set last [lrange $tokens [expr { $i + 2 }] [expr { $i + 3 }]]
        incr i 4
      }
      RECT {
        lassign [lrange $tokens [expr { $i + 2 }] [expr { $i + 5 }]] dx0 dy0 dx1 dy1
        incr i 6
        if { $width eq "" || ![llength $last] } { continue }
        lassign $last x y
        lappend rectangles [list $layer [expr { $x + $dx0 }] [expr { $y + $dy0 }] \
                              [expr { $x + $dx1 }] [expr { $y + $dy1 }]]
      }
      ( {
        set close [lsearch -exact -start $i $tokens )]
        lassign [lrange $tokens [expr { $i + 1 }] [expr { $close - 1 }]] x y extension
        set i $close
        if { $layer eq "" } {
          if { $after_via } { incr dropped }
          continue
        }
        if { [llength $last] } {
          if { $x eq "*" } { set x [lindex $last 0] }
          if { $y eq "*" } { set y [lindex $last 1] }
        }
        if { $extension eq "" } { set extension [expr { $width eq "" ? 0 : $width / 2 }] }
        set point [list $x $y $extension]
        if { $width ne "" && [llength $last] } {
          lassign $last x0 y0 extension0
          set half [expr { $width / 2 }]
          if { $y0 == $y } {
            lappend rectangles [list $layer [expr { min($x0, $x) - ($x0 < $x ? $extension0 : $extension) }] \
              [expr { $y - $half }] [expr { max($x0, $x) + ($x0 < $x ? $extension : $extension0) }] \
              [expr { $y + $width - $half }]]
          } elseif { $x0 == $x } {
            lappend rectangles [list $layer [expr { $x - $half }] \
              [expr { min($y0, $y) - ($y0 < $y ? $extension0 : $extension) }] [expr { $x + $width - $half }] \
              [expr { max($y0, $y) + ($y0 < $y ? $extension : $extension0) }]]
          }
        }
        set last $point
      }
      + - ; {
        set layer ""
        set width ""
        set after_via 0
      }
      default {
        if { $layer ne "" } {
          set layer ""
          set width ""
          set after_via 1
        }
      }
    }
  }
  return $rectangles
}

# Clipped to the instance and moved into the slice's frame
set context {}
set dropped 0
foreach statement $wires {
  foreach rectangle [net_rectangles $statement] {
    lassign $rectangle layer x0 y0 x1 y1
    set x0 [expr { max($x0, $box_x0) }]
    set y0 [expr { max($y0, $box_y0) }]
    set x1 [expr { min($x1, $box_x1) }]
    set y1 [expr { min($y1, $box_y1) }]
    if { $x0 >= $x1 || $y0 >= $y1 } { continue }
    lappend context [list $layer [expr { $x0 + $shift_x }] [expr { $y0 + $shift_y }] \
                       [expr { $x1 + $shift_x }] [expr { $y1 + $shift_y }]]
  }
}
if { ![llength $context] } {
  flow_fail "no wires of the top on $context_layers lie over $instance in [file tail $top_def]"
}

# ======================================================================
# Trim at the slice's pins
# ======================================================================

# The top's wires end on the slice's pins, which are the slice's own
# metal. The extractor refuses shapes of two nets that touch, so each
# context shape is cut back from a pin on its layer by the layer spacing
# and the width of the abstract's exact band, within which the pin's own
# metal is part of the pin in the abstract and the top's wires may end on it.
# The pin's own net carries the set_load of the constraints in their place.
# Pins are filed in bins of bin_size on each side, since a slice has
# hundreds of them and the top thousands of wire pieces over it.
set bin_size [expr { 10 * $dbu }]
set pin_margin [expr { round([flow_setting CONTEXT_PIN_MARGIN 0] * $dbu) }]
set pin_bins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if { $layer eq "NULL" || [$layer getName] ni $context_layers } { continue }
      set space [expr { [$layer getSpacing] + $pin_margin }]
      set pin [list [$layer getName] [expr { [$pin_box xMin] - $space }] [expr { [$pin_box yMin] - $space }] \
                 [expr { [$pin_box xMax] + $space }] [expr { [$pin_box yMax] + $space }]]
      lassign $pin name px0 py0 px1 py1
      for { set bx [expr { $px0 / $bin_size }] } { $bx <= $px1 / $bin_size } { incr bx } {
        for { set by [expr { $py0 / $bin_size }] } { $by <= $py1 / $bin_size } { incr by } {
          dict lappend pin_bins $name,$bx,$by $pin
        }
      }
    }
  }
}

set trimmed {}
set cut 0
foreach rectangle $context {
  lassign $rectangle layer x0 y0 x1 y1
  set near {}
  for { set bx [expr { $x0 / $bin_size }] } { $bx <= $x1 / $bin_size } { incr bx } {
    for { set by [expr { $y0 / $bin_size }] } { $by <= $y1 / $bin_size } { incr by } {
      if { [dict exists $pin_bins $layer,$bx,$by] } { lappend near {*}[dict get $pin_bins $layer,$bx,$by] }
    }
  }
  set pieces [list $rectangle]
  foreach pin [lsort -unique $near] {
    lassign $pin pin_layer px0 py0 px1 py1
    set kept {}
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1
      if { $x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1 } {
        lappend kept $piece
        continue
      }
      incr cut
      if { $x1 - $x0 >= $y1 - $y0 } {
        if { $px0 > $x0 } { lappend kept [list $layer $x0 $y0 $px0 $y1] }
        if { $px1 < $x1 } { lappend kept [list $layer $px1 $y0 $x1 $y1] }
      } else {
        if { $py0 > $y0 } { lappend kept [list $layer $x0 $y0 $x1 $py0] }
        if { $py1 < $y1 } { lappend kept [list $layer $x0 $py1 $x1 $y1] }
      }
    }
    set pieces $kept
  }
  lappend trimmed {*}$pieces
}

# ======================================================================
# Context wires as grounded metal
# ======================================================================

# One special net marked as signal carries every context shape. The
# extractor counts its wires as neighbours of the slice's nets, and the
# timer takes the coupling to it as capacitance to ground.
set context_net [odb::dbNet_create $block context_$instance]
$context_net setSpecial
$context_net setSigType SIGNAL
set context_wire [odb::dbSWire_create $context_net ROUTED]
set length [dict create]
foreach rectangle $trimmed {
  lassign $rectangle layer x0 y0 x1 y1
  odb::dbSBox_create $context_wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  dict incr length $layer [expr { max($x1 - $x0, $y1 - $y0) }]
}
foreach layer $context_layers {
  set microns [expr { [dict exists $length $layer] ? [dict get $length $layer] / double($dbu) : 0 }]
  puts [format "CONTEXT %-9s wires on %-3s %9.1f um" $instance $layer $microns]
}
puts [format "CONTEXT %-9s %d shapes over the slice, %d cut back at pins, %d points after vias left out" \
        $instance [llength $trimmed] $cut $dropped]

set within [measure context]

# ======================================================================
# Capacitance of the slice's nets
# ======================================================================

set caps_alone   [dict get $alone caps]
set caps_context [dict get $within caps]
set raised 0
set largest {}
set largest_clock {}
dict for { name before } $caps_alone {
  set after [dict get $caps_context $name]
  set rise [expr { $after - $before }]
  if { $rise <= 0.01 * $before } { continue }
  incr raised
  set entry [list $rise $name $before $after]
  if { ![llength $largest] || $rise > [lindex $largest 0] } { set largest $entry }
  if { [[$block findNet $name] getSigType] eq "CLOCK" \
         && (![llength $largest_clock] || $rise > [lindex $largest_clock 0]) } {
    set largest_clock $entry
  }
}
if { !$raised } { flow_fail "no slice net gained capacitance from the context wires" }

puts [format "CONTEXT %-9s %d nets gained more than 1%% in capacitance" $instance $raised]
foreach { kind entry } [list net $largest "clock net" $largest_clock] {
  if { ![llength $entry] } { continue }
  lassign $entry rise name before after
  puts [format "CONTEXT %-9s %-9s %-30s alone %7.2f fF  context %7.2f fF  %+6.1f%%" \
          $instance $kind $name $before $after [expr { 100.0 * $rise / $before }]]
}

# ======================================================================
# Figures
# ======================================================================

set check [expr { $corner eq "slow" ? "setup" : "hold" }]
set min_slack [flow_setting CONTEXT_MIN_SLACK 0]
set lines {}
foreach figure [list $check clock_first clock_last clock_spread] {
  set before [dict get $alone $figure]
  set after  [dict get $within $figure]
  lappend lines [format "CONTEXT %-9s %-8s %-4s %-13s alone %8.1f ps  context %8.1f ps  change %+6.1f ps" \
                   $instance $mode $corner $figure $before $after [expr { $after - $before }]]
}
set stream [open $run.txt w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream

if { [dict get $within $check] < $min_slack } {
  flow_fail [format "%s of %s in context is %.1f ps, below %.1f ps" \
               $check $instance [dict get $within $check] $min_slack]
}
