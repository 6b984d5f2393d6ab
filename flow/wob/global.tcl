# ----------------------------------------------------------------------
# global.tcl  Timing-driven global placement of the channel logic
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# ======================================================================
# Global placement
# ======================================================================

global_placement -timing_driven -routability_driven -density $place_density

# The fences only steer global placement. Buffers of later repairs and of
# the clock tree join no region and would be pushed out of the fenced
# spans, far from their loads, so the regions are released here.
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
# Reports
# ======================================================================

estimate_parasitics -placement
report_stage_timing global
report_unit_channels

save_stage global
