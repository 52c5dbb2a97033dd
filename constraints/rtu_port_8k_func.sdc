# =============================================================================
# rtu_port_8k_func.sdc : 8k port partition, functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The SRAMs have a typical view only, so they carry 10% at every corner
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
# The view-writing session sets ::rtu_no_port_drivers, because a driver cell
# of the slow library would be counted into every arc of the views.
if {![info exists ::rtu_no_port_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# -----------------------------------------------------------------------------
# Link layer (south edge of the unit)
# -----------------------------------------------------------------------------
# Budgets are the top's own plus 100 ps for its port buffer and route. The
# inputs come at least 30 ps after the top's registers: the top's wires from
# the die's south edge climb at least 181 um to the nearest partition's pins.
set link_inputs  [get_ports {hdr_valid hdr_data[*] cred_level[*] cred_vl_ready[*]}]
set link_outputs [get_ports {hdr_ready tx_valid tx_drop tx_vl[*] tx_desc[*]}]
set_input_delay  {*}$outside -max 550 $link_inputs
set_input_delay  {*}$outside -min 30  $link_inputs
set_output_delay {*}$outside -max 550 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# tx_ready drives the dequeue directly and keeps 300 ps of the cycle
set_input_delay  {*}$outside -max 670 [get_ports tx_ready]
set_input_delay  {*}$outside -min 0   [get_ports tx_ready]

# -----------------------------------------------------------------------------
# Crossbar scheduler (north edge of the unit)
# -----------------------------------------------------------------------------
set crossbar_inputs  [get_ports {enq_valid enq_vl[*] enq_desc[*]}]
set crossbar_outputs [get_ports {dec_valid dec_drop dec_port[*] dec_vl[*] dec_desc[*] enq_ready[*]}]
set_input_delay  {*}$outside -max 595 $crossbar_inputs
set_input_delay  {*}$outside -min 0   $crossbar_inputs
set_output_delay {*}$outside -max 595 $crossbar_outputs
set_output_delay {*}$outside -min 0   $crossbar_outputs

# dec_ready drives the FIFO pop directly and keeps 300 ps of the cycle
set_input_delay  {*}$outside -max 670 [get_ports dec_ready]
set_input_delay  {*}$outside -min 0   [get_ports dec_ready]

# -----------------------------------------------------------------------------
# Status, limiter and time base (top registers in the central channel)
# -----------------------------------------------------------------------------
set status_inputs  [get_ports {stat_copy[*] unit_id[*] now[*]}]
set status_outputs [get_ports {stat_local[*] choice_valid choice_port[*]}]
set_input_delay  {*}$outside -max 540 $status_inputs
set_input_delay  {*}$outside -min 0   $status_inputs
set_output_delay {*}$outside -max 540 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# -----------------------------------------------------------------------------
# Configuration write bus and reset
# -----------------------------------------------------------------------------
set config_inputs [get_ports {cfg_wr_valid cfg_wr_target[*] cfg_wr_addr[*] cfg_wr_data[*] rst_n}]
set_input_delay  {*}$outside -max 540 $config_inputs
set_input_delay  {*}$outside -min 0   $config_inputs
set_output_delay {*}$outside -max 540 [get_ports cfg_wr_ready]
set_output_delay {*}$outside -min 0   [get_ports cfg_wr_ready]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The chains run to the unit's west edge, up to 400 um away, so the top takes
# most of the cycle and the partition keeps 250 ps.
set_input_delay  {*}$outside -max 540 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max 720 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0   [get_ports scan_in[*]]
set_output_delay {*}$outside -max 720 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]
