# ----------------------------------------------------------------------
# picture.tcl  Layout picture of the top from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib flow.tcl]

read_lef [flow_setting TECH_LEF]
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting MACRO_LEFS]] {
  read_lef $lef
}
read_def [flow_setting PICTURE_DEF]

# Slices, SRAMs, channel cells and the top's signal and clock wires, which
# run over the slices. The supply grid is left out. The viewer runs
# without a window, where display controls are refused, so the options go
# to save_image.
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [flow_setting PICTURE]
