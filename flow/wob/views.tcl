# ----------------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view of the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner   [flow_setting VIEW_CORNER]
set view_dir [flow_setting VIEW_DIR]
file mkdir $view_dir

# One corner a session, with the slices' view of the same corner. The
# register files' typical view serves every corner.
foreach lib [concat [flow_setting VIEW_LIBS] [flow_setting SRAM_LIBS] [flow_setting SLICE_VIEW_LIB]] {
  read_liberty $lib
}
read_db [stage_file final odb]

# The clock ports' driving cell would be counted into every arc
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
source [flow_setting RC_TCL]
set_propagated_clock [all_clocks]
read_spef [stage_file final spef]

# Abstract
# Every layer that the top uses is closed over the whole block, since the
# block's neighbours do not route over it.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.abstract.lef]
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $view_dir ${design}_$corner.lib]
puts "VIEWS $design $corner"
