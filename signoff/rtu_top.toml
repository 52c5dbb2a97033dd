# =============================================================================
# rtu_top.toml : sign-off configuration of the routing unit top
# =============================================================================

include  = "signoff/rtu_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/rtu_top/synth.v"
def   = "build/rtu_top/final.def"
gds   = "build/rtu_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partition and macros
# -----------------------------------------------------------------------------
[[macro]]
name = "rtu_port"
lef  = "build/rtu_port/views/rtu_port.lef"
gds  = "build/rtu_port/final.gds"
lib  = { slow = "build/rtu_port/views/rtu_port_SS.lib", typical = "build/rtu_port/views/rtu_port_TT.lib", fast = "build/rtu_port/views/rtu_port_FF.lib" }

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
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_timebase.toggle"]
reason = "the tick toggle is the only data crossing from tick_clk into core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tick_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own clock"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
