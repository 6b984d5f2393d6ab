# ----------------------------------------------------------------------
# place.tcl  Timing-driven placement of the channel logic
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# ======================================================================
# Global placement
# ======================================================================

global_placement -timing_driven -routability_driven -density $place_density

# The fences only steer global placement. Buffers of later repairs and of
# the clock tree join no region and would be pushed out of the fenced
# channels, far from their loads, so the regions are released here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ======================================================================
# Repair and legalization
# ======================================================================

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_supplies $power_net $ground_net

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_stage_timing place
report_failing_paths -max_count 200 -file [stage_file place failing.json]
report_channel_utilization

save_stage place
