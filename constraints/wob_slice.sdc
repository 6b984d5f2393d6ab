# ----------------------------------------------------------------------
# wob_slice.sdc  Timing constraints of the slice partition
# ----------------------------------------------------------------------

# ======================================================================
# Mode
# ======================================================================

set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func func_bol shift shift_bol}} {
    error "wob_slice.sdc: unknown mode $timing_mode"
}
set shifting [string match shift* $timing_mode]
set aged     [expr {$timing_mode in {func shift}}]

source [file join [file dirname [file normalize [info script]]] longlife.tcl]

# ======================================================================
# Clock
# ======================================================================

# Port budgets and bounds follow the functional period in every mode.
set func_period 1176
set core_period [expr {$shifting ? 10000 : $func_period}]
create_clock -name core_clk -period $core_period [get_ports clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  8                   [get_clocks core_clk]

# ======================================================================
# Test control
# ======================================================================

# Scan enable is static. It is held low in the
# functional modes and high in shift, so each mode times its own paths.
set_case_analysis $shifting [get_ports scan_en]

# ======================================================================
# Electrical
# ======================================================================

# Views for the top are written without drivers, because the clock
# port's driver would otherwise be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# A 12 um channel wire and one buffer input at the neighbour
set_load 4 [all_outputs]

set_max_transition $longlife_data_transition [current_design]
set_max_transition -clock_path $longlife_clock_transition [get_clocks core_clk]

# ======================================================================
# Derates
# ======================================================================

# Aging in func and shift only
set cell_late  [expr {$aged ? $longlife_aged_late : $longlife_ocv_late}]
set macro_late [expr {$aged ? $longlife_macro_aged_late : $longlife_macro_late}]

set_timing_derate -early -cell_delay $longlife_ocv_early
set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -net_delay  $longlife_ocv_early
set_timing_derate -late  -net_delay  $longlife_ocv_late

# Register files with a typical view only. Each master is derated wherever
# its library is loaded, so the slices' files keep their derate when the
# top is timed flat through them.
foreach macro_cell $longlife_macro_cells {
  set macro_lib_cells [get_lib_cells -quiet */$macro_cell]
  if {[llength $macro_lib_cells] > 0} {
    set_timing_derate -early -cell_delay $longlife_macro_early $macro_lib_cells
    set_timing_derate -late  -cell_delay $macro_late           $macro_lib_cells
  }
}

# ======================================================================
# Port budgets
# ======================================================================

# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl

proc budget_in {clock delay ports} {
    set_input_delay  {*}$clock -max $delay $ports
    set_input_delay  {*}$clock -min 0      $ports
}

proc budget_out {clock delay ports} {
    set_output_delay {*}$clock -max $delay $ports
    set_output_delay {*}$clock -min 0      $ports
}

# ======================================================================
# Ports on core_clk
# ======================================================================

set core [at_mean_arrival core_clk]

# Ingress and header buses
# A neighbour's register drives these across one channel. Half a cycle
# on each side leaves the setup uncertainty, 35 ps, for the 12 um hop.
set neighbour_budget [expr {$func_period / 2}]
budget_in  $core $neighbour_budget [get_ports {ing_in_* hdr_in_*}]
budget_out $core $neighbour_budget [get_ports {ing_out_* hdr_out_*}]

# Egress chain
# Slice 0's egress register reaches the top's fabric output register
# through the OR gates of slices 1 to 3, with no register between. Each
# of those feedthroughs gets 150 ps, each hop 10 ps and the top 150 ps,
# which leaves 511 ps from the egress register to egr_out. Every slice
# takes the same budgets, whatever its place in the row.
set feedthrough 150
set egress_out  [expr {3 * $feedthrough + 3 * 10 + 150}]
set egress_in   [expr {$func_period - $setup_uncertainty - $egress_out - $feedthrough}]
budget_in  $core $egress_in  [get_ports egr_in_*]
budget_out $core $egress_out [get_ports egr_out_*]

# Wakeup, grant and drain reports
# The top's wakeup broadcast to all four slices and its grant arbiter
# take 700 ps. The slice registers these ports beside its north pins.
set control_budget 700
budget_in  $core $control_budget [get_ports {wake_* grant}]
budget_out $core $control_budget [get_ports {adv_count* slot_* free_entry}]

# Reset
# The top's synchronizer output reaches every slice in 400 ps, which
# leaves the slice most of the cycle to spread it.
budget_in  $core 400 [get_ports rst_n]

# Scan chains
budget_in  $core $neighbour_budget [get_ports scan_in*]
budget_out $core $neighbour_budget [get_ports scan_out*]
