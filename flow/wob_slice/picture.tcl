# ----------------------------------------------------------------------
# picture.tcl  Layout picture of the routed slice
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib flow.tcl]

read_lef [flow_setting TECH_LEF]
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting MACRO_LEFS]] {
  read_lef $lef
}
read_def [flow_setting PICTURE_DEF]

save_image -width 200 [flow_setting PICTURE]
