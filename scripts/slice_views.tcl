# ----------------------------------------------------------------------
# slice_views.tcl  Abstract and one corner's timing view of the slice
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow lib flow.tcl]

set_thread_count [flow_setting FLOW_THREADS 4]

set database [flow_setting SLICE_DATABASE]
set corner   [flow_setting VIEW_CORNER]
set view_dir [flow_setting VIEW_DIR]
file mkdir $view_dir

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold at the top.
foreach lib [concat [flow_setting VIEW_LIBS] [flow_setting VIEW_MACRO_LIBS]] {
  read_liberty $lib
}
read_db $database

# The slice's constraints without their input drivers, since the clock
# port's driver would otherwise be counted into every arc.
set ::env(SDC_NO_DRIVERS) 1
read_constraints [flow_setting SLICE_SDC]
source [flow_setting RC_TCL]

# A database from before placement has no wires to estimate
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
} else {
  puts "VIEWS $database is not placed: the timing view has no wire delays"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/wob_slice.lef
}
write_timing_model -library_name wob_slice_$corner -cell_name wob_slice \
  $view_dir/wob_slice_$corner.lib
puts "VIEWS wob_slice $corner from [file tail $database]"
