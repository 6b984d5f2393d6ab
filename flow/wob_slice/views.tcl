# ----------------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner   [flow_setting VIEW_CORNER]
set view_dir [flow_setting VIEW_DIR]
file mkdir $view_dir

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
foreach lib [concat [flow_setting VIEW_LIBS] [flow_setting MACRO_SLOW_LIBS]] {
  read_liberty $lib
}
read_db [stage_file final odb]

# The clock port's driving cell would be counted into every arc
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints [flow_setting SDC_FILE]
source [flow_setting RC_TCL]
set_propagated_clock [all_clocks]
read_spef [stage_file final spef]

# The abstract keeps the shapes of the upper layers, so that the top can
# route over the slice where its own wires leave tracks free. The make
# rule closes the lower layers afterwards.
# A second abstract with the exact shapes serves the band along the edges,
# where the top's wires meet the pins.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_factor [flow_setting ABSTRACT_BLOAT] [file join $view_dir $design.detail.lef]
  write_abstract_lef -bloat_factor 0 [file join $view_dir $design.exact.lef]
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $view_dir ${design}_$corner.lib]
puts "VIEWS $design $corner"
