# =============================================================================
# setup.tcl : spare-cell port partition settings (release 3.1)
# =============================================================================

# Release 3.0's outline, macros, pins, grid, margins and constraints
source $flow_dir/rtu_port_1ghz/setup.tcl

# -----------------------------------------------------------------------------
# Spare cells (Altais-RTU plan, section 16)
# -----------------------------------------------------------------------------
# The clock tree starts from the spare stage
set clock_start 3_spares
source $flow_dir/lib/spare_plan.tcl

# A partition's logic lies between its SRAMs: islands keep a halo of one
# strap pitch from them, where the SRAM grid cuts the core's M5 straps
set spare_macro_halo 1.0

# -----------------------------------------------------------------------------
# Header input margin
# -----------------------------------------------------------------------------
# Flat timing counts an input's budget from the unit's mean clock arrival
# but derates the capture side over the whole tree, the top's 300 ps ahead of
# the partition's pin included. The header inputs into the hash registers,
# whose registers sit early on the partition's tree, read about 40 ps worse
# there than in the partition alone (run S4). The flow keeps 20 ps more on
# them, on top of release 2.0's hold margins.
set header_setup_margin 20
rename flow_margins flow_margins_compact
proc flow_margins {} {
    flow_margins_compact
    set reference [expr {[info exists ::outside] ? $::outside : [at_mean_arrival core_clk]}]
    set_input_delay {*}$reference -max [expr {550 + $::header_setup_margin}] \
        [get_ports {hdr_valid hdr_data[*]}]
    puts "flow margins: header inputs at [expr {550 + $::header_setup_margin}] ps maximum delay"
}
