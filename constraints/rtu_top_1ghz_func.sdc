# =============================================================================
# rtu_top_1ghz_func.sdc : routing unit top at 1 GHz, functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name tick_clk -period 10000 [get_ports tick_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off: the shift mode has its own file
set_case_analysis 0 [get_ports scan_en]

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
# Link layers (south edge)
# -----------------------------------------------------------------------------
set link_inputs  [get_ports {hdr_valid[*] hdr_data[*] cred_level[*] cred_vl_ready[*] tx_ready[*]}]
set link_outputs [get_ports {hdr_ready[*] tx_valid[*] tx_drop[*] tx_vl[*] tx_desc[*]}]
set_input_delay  {*}$outside -max 450 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# -----------------------------------------------------------------------------
# Crossbar scheduler (north edge)
# -----------------------------------------------------------------------------
set crossbar_inputs  [get_ports {dec_ready[*] enq_valid[*] enq_vl[*] enq_desc[*]}]
set crossbar_outputs [get_ports {dec_valid[*] dec_drop[*] dec_port[*] dec_vl[*] dec_desc[*] enq_ready[*]}]
set_input_delay  {*}$outside -max 495 $crossbar_inputs
set_input_delay  {*}$outside -min 0   $crossbar_inputs
set_output_delay {*}$outside -max 495 $crossbar_outputs
set_output_delay {*}$outside -min 0   $crossbar_outputs

# -----------------------------------------------------------------------------
# Neighbouring units (east and west edges)
# -----------------------------------------------------------------------------
set status_inputs  [get_ports {stat_w_in[*] stat_e_in[*]}]
set status_outputs [get_ports {stat_w_out[*] stat_e_out[*]}]
set_input_delay  {*}$outside -max 540 $status_inputs
set_input_delay  {*}$outside -min 0   $status_inputs
set_output_delay {*}$outside -max 540 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# -----------------------------------------------------------------------------
# Configuration stream (west edge)
# -----------------------------------------------------------------------------
set config_inputs [get_ports {cfg_valid cfg_sop cfg_data[*]}]
set_input_delay  {*}$outside -max 405 $config_inputs
set_input_delay  {*}$outside -min 0   $config_inputs
set_output_delay {*}$outside -max 405 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0   [get_ports cfg_ready]

# -----------------------------------------------------------------------------
# Unit number and scan ports (west edge)
# -----------------------------------------------------------------------------
set other_inputs [get_ports {unit_id[*] scan_en scan_in[71:0]}]
set_input_delay  {*}$outside -max 450 $other_inputs
set_input_delay  {*}$outside -min 0   $other_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out[71:0]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[71:0]]

# The last chain holds the tick_clk flops, so its ports are on that clock
set tick_outside [at_mean_arrival tick_clk]
set_input_delay  {*}$tick_outside -max 450 [get_ports scan_in[72]]
set_input_delay  {*}$tick_outside -min 0   [get_ports scan_in[72]]
set_output_delay {*}$tick_outside -max 450 [get_ports scan_out[72]]
set_output_delay {*}$tick_outside -min 0   [get_ports scan_out[72]]

# -----------------------------------------------------------------------------
# Resets and the clock crossing
# -----------------------------------------------------------------------------
# core_rst_n and tick_rst_n are asynchronous and each enters a two-flop
# synchronizer in its own domain. The bound keeps the first stage within one
# core_clk cycle of the pin. Hold does not apply to an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n tick_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n tick_rst_n}]

# The tick toggle into its core_clk synchronizer is the only data that
# crosses between the two asynchronous clocks. It is bounded to less than a
# core_clk cycle, so that the toggle is seen within two cycles; hold is not
# checked across the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tick_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tick_clk] -to [get_clocks core_clk]
