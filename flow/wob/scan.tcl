# ----------------------------------------------------------------------
# scan.tcl  Scan flip-flops in place of the top's plain ones
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. scripts scan_swap.tcl]

load_stage pdn

# Swap
# The reset synchronizers' flops reset asynchronously and have no scan
# twin, so they stay out of the chains. Every other flop must swap.
set block   [ord::get_db_block]
set enable  [[$block findBTerm $scan_enable] getNet]
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor] } {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $scan_master eq "NULL" } { flow_fail "no scan twin of $name" }
    scan_replace_inst $block $inst $scan_master $enable
    incr swapped
  } elseif { [string match DFFASR* $name] && [string match *reset_sync* [$inst getName]] } {
    lappend kept [$inst getName]
  } elseif { [string match DFF* $name] } {
    flow_fail "[$inst getName] ($name) has no scan twin"
  }
}
puts "SCAN $swapped flip-flops swapped, [llength $kept] reset synchronizer flops kept"

global_connect
check_supplies $power_net $ground_net floorplan

save_stage scan
