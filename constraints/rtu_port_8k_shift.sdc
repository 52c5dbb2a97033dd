# =============================================================================
# rtu_port_8k_shift.sdc : 8k port partition, scan shift mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% at every corner
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
if {![info exists ::rtu_no_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# -----------------------------------------------------------------------------
# Every port
# -----------------------------------------------------------------------------
# The top's 4.0 ns plus 500 ps for its own buffers and route.
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 4500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# The link inputs come at least 30 ps after the top's registers, as in the
# functional mode: the top's wires from the die's south edge climb at least
# 181 um to the nearest partition's pins
set_input_delay  {*}$outside -min 30   [get_ports {hdr_valid hdr_data[*] cred_level[*] cred_vl_ready[*]}]
