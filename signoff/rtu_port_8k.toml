# =============================================================================
# rtu_port_8k.toml : sign-off of the 8k partition (release 5.0)
# =============================================================================

include = "signoff/rtu_port_8k.limits.toml"
design  = "build/8k/rtu_port_8k.json"

[files]
synth = "build/rtu_port_8k/synth.v"
def   = "build/rtu_port_8k/final.def"
gds   = "build/rtu_port_8k/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtu_port_8k_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_port_8k_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets at 1.0 ns, derived from the top's (plan, section on the 1 GHz
# port budgets)
# -----------------------------------------------------------------------------
# Ready inputs that act in the cycle of the transfer keep 300 ps inside
[[timing.port]]
name      = ["tx_ready", "dec_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.670]

# Link layer: the top's 450 ps plus 100 ps of port buffer and route; the
# inputs at least 30 ps after the unit's pins, for the top's route of at
# least 181 um from the die's south edge
[[timing.port]]
name      = ["hdr_*", "cred_*", "tx_*"]
modes     = ["func"]
input_ns  = [0.030, 0.550]
output_ns = [0.0, 0.550]

# Crossbar: the top's 495 ps plus 100 ps
[[timing.port]]
name      = ["dec_*", "enq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.595]
output_ns = [0.0, 0.595]

# Scan chains run up to the unit's west edge
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

# Status, limiter, time base, configuration bus and reset: top registers
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Link inputs in scan shift: at least 30 ps after the unit's pins, as in
# the functional mode
[[timing.port]]
name      = ["hdr_*", "cred_*"]
modes     = ["shift"]
input_ns  = [0.030, 4.5]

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
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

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
# Reserved header bits
[[allow]]
what   = "unread_input"
names  = ["hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "reserved header bits"
