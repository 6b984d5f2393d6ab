# ----------------------------------------------------------------------
# wob.sdc  Timing constraints of the top level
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
    error "wob.sdc: unknown mode $timing_mode"
}
set shifting [string match shift* $timing_mode]
set aged     [expr {$timing_mode in {func shift}}]

source [file join [file dirname [file normalize [info script]]] longlife.tcl]

# ======================================================================
# Clocks
# ======================================================================

# Port budgets and bounds follow the functional period in every mode.
set func_period 1176
set core_period [expr {$shifting ? 10000 : $func_period}]
set reg_period  [expr {$shifting ? 10000 : 5000}]

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

# ======================================================================
# Test control
# ======================================================================

# Scan enable and test mode are static. They are held low in the
# functional modes and high in shift, so each mode times its own paths.
set_case_analysis $shifting [get_ports scan_en]
set_case_analysis $shifting [get_ports test_mode]

# ======================================================================
# Electrical
# ======================================================================

# Views are written without drivers, because the clock port's driver
# would otherwise be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# A neighbour's input buffer and about 30 um of wire
set_load 10 [all_outputs]

set_max_transition $longlife_data_transition [current_design]
set_max_transition -clock_path $longlife_clock_transition [get_clocks {core_clk reg_clk}]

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

# Budgets count from the mean clock arrival at the block's registers.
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

# Root port
budget_in  $core 470 [get_ports {rp_valid rp_data* rp_be* rp_addr* rp_rid* rp_pasid*}]
budget_out $core 470 [get_ports rp_ready]

# IOMMU requests and responses
budget_in  $core 590 [get_ports {iommu_req_ready iommu_rsp_valid iommu_rsp_tag* iommu_rsp_ppn* iommu_rsp_fault}]
budget_out $core 590 [get_ports {iommu_req_valid iommu_req_tag* iommu_req_vpn* iommu_req_rid* iommu_req_pasid* iommu_rsp_ready}]

# Fabric
budget_in  $core 530 [get_ports fab_credit]
budget_out $core 530 [get_ports {fab_valid fab_addr* fab_data* fab_be*}]

# Scan chains 0 to 7
# Scan data moves only in shift, at 10 ns, where every port keeps the
# root port's 470 ps. In the functional modes the tester's register sits
# at the pin, so the ports keep 200 ps and the chain's first and last hops
# get the rest of the cycle.
set scan_budget [expr {$shifting ? 470 : 200}]
budget_in  $core $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
budget_out $core $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ======================================================================
# Ports on reg_clk
# ======================================================================

set reg [at_mean_arrival reg_clk]

# Register port
budget_in  $reg 2500 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
budget_out $reg 2500 [get_ports {csr_ack csr_rdata*}]

# Scan chain 8
budget_in  $reg $scan_budget [get_ports {scan_in[8]}]
budget_out $reg $scan_budget [get_ports {scan_out[8]}]

# ======================================================================
# Resets
# ======================================================================

# Both resets assert asynchronously and are released through
# synchronizers. The core reset also lowers iommu_rsp_ready at once, and
# its synchronizer copies clear the rp_ready register and the slices at the
# first edge. Bound each within one cycle of its own clock, with no hold
# check, since the release is retimed inside.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Where the slices are read by their timing view, that view counts the
# setup time of a slice's reset pin from its clock pin, net of the slice's
# own clock insertion to the reset's registers, while the bound above leaves
# all clock insertion out. The paths to the slices' reset pins are therefore
# bounded by the period less the insertion that the view folds in (section
# 7.4 of the specification), so that the layout meets the same bound as
# the flat run across both levels, which reads the slices' own netlists.
set slice_reset_fold 190
if {[llength [get_lib_cells -quiet */wob_slice]] > 0} {
  # Port to the slices' reset pins: one period less the folded insertion
  set_max_delay -ignore_clock_latency [expr {$core_period - $slice_reset_fold}] -from [get_ports rst_n] -to [get_pins {u_slice0/rst_n u_slice1/rst_n u_slice2/rst_n u_slice3/rst_n}]
}

# ======================================================================
# Clock-domain crossings
# ======================================================================

# The register port crosses by a request and acknowledge, each through a
# two-stage synchronizer, while its data registers hold still. Bound the
# data to one core cycle, less than the synchronizer takes, so it is
# settled before the flag that qualifies it.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
