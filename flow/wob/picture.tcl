# ----------------------------------------------------------------------
# picture.tcl  Layout picture of the top from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib flow.tcl]

read_lef [flow_setting TECH_LEF]
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting MACRO_LEFS]] {
  read_lef $lef
}
read_def [flow_setting PICTURE_DEF]

# Cells, macros and the upper straps, without the signal wires that hide
# the channels at this size
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -width 800 [flow_setting PICTURE]
