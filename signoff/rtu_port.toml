# =============================================================================
# rtu_port.toml : sign-off configuration of the port partition
# =============================================================================

include = "signoff/rtu_port.limits.toml"
design  = "designs/rtu_port.json"

[files]
synth = "build/rtu_port/synth.v"
def   = "build/rtu_port/final.def"
gds   = "build/rtu_port/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtu_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_port_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, derived from the top's (plan, section on port budgets)
# -----------------------------------------------------------------------------
# Ready inputs that act in the cycle of the transfer keep 300 ps inside
[[timing.port]]
name      = ["tx_ready", "dec_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.781]

# Link layer: the top's 500 ps plus 100 ps of port buffer and route
[[timing.port]]
name      = ["hdr_*", "cred_*", "tx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Crossbar: the top's 550 ps plus 100 ps
[[timing.port]]
name      = ["dec_*", "enq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

# Scan chains run up to the unit's west edge
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Status, limiter, time base, configuration bus and reset: top registers
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Scan shift: the top's 4.0 ns plus 500 ps for its own buffers and route
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The kit's models OR each write into the old word (the forwarding table
# banks) or have the wrong ports (the link array), so the project's own serve.
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# Reserved header bits, and the bits of the flow fields that the two-bit
# tie-break index of the flow hash never reads (interface, section 6.2)
[[allow]]
what   = "unread_input"
names  = ["hdr_data[18]", "hdr_data[19]", "hdr_data[20]", "hdr_data[21]", "hdr_data[22]", "hdr_data[23]", "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]", "hdr_data[30]", "hdr_data[31]", "hdr_data[38]", "hdr_data[39]", "hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[46]", "hdr_data[47]", "hdr_data[48]", "hdr_data[49]", "hdr_data[50]", "hdr_data[51]", "hdr_data[54]", "hdr_data[55]", "hdr_data[56]", "hdr_data[57]", "hdr_data[58]", "hdr_data[59]", "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "reserved header bits and flow-field bits that do not reach the two-bit tie-break index"
