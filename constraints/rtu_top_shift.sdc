# =============================================================================
# rtu_top_shift.sdc : routing unit top, scan shift mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tick_clk -period 10000 [get_ports tick_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# The top's own chain on tick_clk is timed from the core_clk port budget too,
# because both clocks run at 100 MHz here and no port is on tick_clk alone.
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# -----------------------------------------------------------------------------
# Resets and the clock crossing
# -----------------------------------------------------------------------------
# The resets are asynchronous, each entering a two-flop synchronizer, and the
# clocks stay asynchronous in shift: both keep the functional mode's bound
# without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n tick_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tick_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tick_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tick_clk] -to [get_clocks core_clk]
