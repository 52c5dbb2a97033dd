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
set core_inputs [get_ports {hdr_valid[*] hdr_data[*] cred_level[*] cred_vl_ready[*] tx_ready[*]
                            dec_ready[*] enq_valid[*] enq_vl[*] enq_desc[*]
                            stat_w_in[*] stat_e_in[*] cfg_valid cfg_sop cfg_data[*]
                            unit_id[*] scan_en scan_in[71:0]}]
set core_outputs [get_ports {hdr_ready[*] tx_valid[*] tx_drop[*] tx_vl[*] tx_desc[*]
                             dec_valid[*] dec_drop[*] dec_port[*] dec_vl[*] dec_desc[*] enq_ready[*]
                             stat_w_out[*] stat_e_out[*] cfg_ready scan_out[71:0]}]
set_input_delay  {*}$outside -max 4000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs

# The last chain holds the tick_clk flops, so its ports are on that clock
set tick_outside [at_mean_arrival tick_clk]
set_input_delay  {*}$tick_outside -max 4000 [get_ports scan_in[72]]
set_input_delay  {*}$tick_outside -min 0    [get_ports scan_in[72]]
set_output_delay {*}$tick_outside -max 4000 [get_ports scan_out[72]]
set_output_delay {*}$tick_outside -min 0    [get_ports scan_out[72]]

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
