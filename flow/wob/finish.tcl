# ----------------------------------------------------------------------
# finish.tcl  Final database, netlist, parasitics and timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set extraction_rules [file join [flow_setting PLATFORM_DIR] rcx_patterns.rules]
set physical_cells   {FILLER* DECAP*}

# The stage to finish: close for the frozen design, an ECO's last stage
# for that ECO
load_top_corners [flow_setting FINISH_FROM close]

# Nets named after ports
# Scan stitching moves a scan output port to the end of its chain, and the
# chain segment that fed the port keeps the port's name. A netlist read back
# from the DEF would then join both drivers on the port, so such a net is
# renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if { $port ne "NULL" && [$port getNet] ne $net } {
    $net rename "[string map {\[ _ \] _} [$net getName]]segment"
    puts "FINISH net [$port getName] renamed [$net getName], since the port is on [[$port getNet] getName]"
  }
}

# Database, DEF and netlist
# Written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat [flow_setting NETLIST_SKIP_CELLS] $physical_cells] [stage_file final v]

# Parasitics
# Kept despite the route's own faults, whose count the route stages give,
# so that the later checks and sign-off run on a route that is not clean.
extract_parasitics -ext_model_file $extraction_rules {*}[tool_options EXTRACTION_OPTIONS]
write_spef [stage_file final spef]
read_spef [stage_file final spef]

report_corner_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file final electrical.rpt]
