# =============================================================================
# rtu_top_eco.toml : sign-off of the top with the ECO partition
# =============================================================================
# Written by eco/top_config.py from signoff/rtu_top.toml (make eco-config);
# do not edit by hand.

include  = "signoff/rtu_top.limits.toml"
design   = "build/eco/design.json"
patience = 4

# The partition's views that the top is timed against: the routed ones from
# the partition's final layout. The early run on the placed top selects the
# placed ones with -D port_views=views.
[vars]
port_views = "routed_views"

[files]
synth = "build/rtu_top/synth.v"
def   = "build/rtu_top_eco/final.def"
gds   = "build/rtu_top_eco/final.gds"

# -----------------------------------------------------------------------------
# ECO on the routed release 1.0
# -----------------------------------------------------------------------------
# The top's round only adds buffers on header wires that the released
# partition left unread: no cell of the release moves or changes, and pins,
# clock tree and outline stay as released.
[frozen]
start  = "build/rtu_top/final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "top round of the flow-hash ECO"

# Two header wires were under the setup margin at the start of the round,
# each with at most a setup and a hold buffer (runs/rtu_eco.rst)
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0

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
lef  = "build/rtu_port_eco/$port_views/rtu_port.lef"
gds  = "build/rtu_port_eco/final.gds"
lib  = { slow = "build/rtu_port_eco/$port_views/rtu_port_SS.lib", typical = "build/rtu_port_eco/$port_views/rtu_port_TT.lib", fast = "build/rtu_port_eco/$port_views/rtu_port_FF.lib" }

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

# -----------------------------------------------------------------------------
# Power feed
# -----------------------------------------------------------------------------
# Each bump feeds the M9 straps of its net under its 16 um pad. The block
# below is generated from the floorplan database: do not edit it by hand.

# Bump feed points, written by flow/lib/power_sources.tcl (make power-sources)
[power]
sources.VDD = [
    ["M9", 20.360, 7.000],
    ["M9", 20.360, 11.000],
    ["M9", 20.360, 15.000],
    ["M9", 20.360, 19.000],
    ["M9", 63.560, 7.000],
    ["M9", 63.560, 11.000],
    ["M9", 63.560, 15.000],
    ["M9", 63.560, 19.000],
    ["M9", 74.360, 7.000],
    ["M9", 74.360, 11.000],
    ["M9", 74.360, 15.000],
    ["M9", 74.360, 19.000],
    ["M9", 117.560, 7.000],
    ["M9", 117.560, 11.000],
    ["M9", 117.560, 15.000],
    ["M9", 117.560, 19.000],
    ["M9", 171.560, 7.000],
    ["M9", 171.560, 11.000],
    ["M9", 171.560, 15.000],
    ["M9", 171.560, 19.000],
    ["M9", 214.760, 7.000],
    ["M9", 214.760, 11.000],
    ["M9", 214.760, 15.000],
    ["M9", 214.760, 19.000],
    ["M9", 225.560, 7.000],
    ["M9", 225.560, 11.000],
    ["M9", 225.560, 15.000],
    ["M9", 225.560, 19.000],
    ["M9", 268.760, 7.000],
    ["M9", 268.760, 11.000],
    ["M9", 268.760, 15.000],
    ["M9", 268.760, 19.000],
    ["M9", 311.960, 7.000],
    ["M9", 311.960, 11.000],
    ["M9", 311.960, 15.000],
    ["M9", 311.960, 19.000],
    ["M9", 322.760, 7.000],
    ["M9", 322.760, 11.000],
    ["M9", 322.760, 15.000],
    ["M9", 322.760, 19.000],
    ["M9", 365.960, 7.000],
    ["M9", 365.960, 11.000],
    ["M9", 365.960, 15.000],
    ["M9", 365.960, 19.000],
    ["M9", 376.760, 7.000],
    ["M9", 376.760, 11.000],
    ["M9", 376.760, 15.000],
    ["M9", 376.760, 19.000],
    ["M9", 419.960, 7.000],
    ["M9", 419.960, 11.000],
    ["M9", 419.960, 15.000],
    ["M9", 419.960, 19.000],
    ["M9", 463.160, 7.000],
    ["M9", 463.160, 11.000],
    ["M9", 463.160, 15.000],
    ["M9", 463.160, 19.000],
    ["M9", 473.960, 7.000],
    ["M9", 473.960, 11.000],
    ["M9", 473.960, 15.000],
    ["M9", 473.960, 19.000],
    ["M9", 20.360, 57.000],
    ["M9", 20.360, 61.000],
    ["M9", 20.360, 65.000],
    ["M9", 20.360, 69.000],
    ["M9", 63.560, 57.000],
    ["M9", 63.560, 61.000],
    ["M9", 63.560, 65.000],
    ["M9", 63.560, 69.000],
    ["M9", 74.360, 57.000],
    ["M9", 74.360, 61.000],
    ["M9", 74.360, 65.000],
    ["M9", 74.360, 69.000],
    ["M9", 117.560, 57.000],
    ["M9", 117.560, 61.000],
    ["M9", 117.560, 65.000],
    ["M9", 117.560, 69.000],
    ["M9", 171.560, 57.000],
    ["M9", 171.560, 61.000],
    ["M9", 171.560, 65.000],
    ["M9", 171.560, 69.000],
    ["M9", 214.760, 57.000],
    ["M9", 214.760, 61.000],
    ["M9", 214.760, 65.000],
    ["M9", 214.760, 69.000],
    ["M9", 225.560, 57.000],
    ["M9", 225.560, 61.000],
    ["M9", 225.560, 65.000],
    ["M9", 225.560, 69.000],
    ["M9", 268.760, 57.000],
    ["M9", 268.760, 61.000],
    ["M9", 268.760, 65.000],
    ["M9", 268.760, 69.000],
    ["M9", 311.960, 57.000],
    ["M9", 311.960, 61.000],
    ["M9", 311.960, 65.000],
    ["M9", 311.960, 69.000],
    ["M9", 322.760, 57.000],
    ["M9", 322.760, 61.000],
    ["M9", 322.760, 65.000],
    ["M9", 322.760, 69.000],
    ["M9", 365.960, 57.000],
    ["M9", 365.960, 61.000],
    ["M9", 365.960, 65.000],
    ["M9", 365.960, 69.000],
    ["M9", 376.760, 57.000],
    ["M9", 376.760, 61.000],
    ["M9", 376.760, 65.000],
    ["M9", 376.760, 69.000],
    ["M9", 419.960, 57.000],
    ["M9", 419.960, 61.000],
    ["M9", 419.960, 65.000],
    ["M9", 419.960, 69.000],
    ["M9", 463.160, 57.000],
    ["M9", 463.160, 61.000],
    ["M9", 463.160, 65.000],
    ["M9", 463.160, 69.000],
    ["M9", 473.960, 57.000],
    ["M9", 473.960, 61.000],
    ["M9", 473.960, 65.000],
    ["M9", 473.960, 69.000],
    ["M9", 20.360, 107.000],
    ["M9", 20.360, 111.000],
    ["M9", 20.360, 115.000],
    ["M9", 20.360, 119.000],
    ["M9", 63.560, 107.000],
    ["M9", 63.560, 111.000],
    ["M9", 63.560, 115.000],
    ["M9", 63.560, 119.000],
    ["M9", 74.360, 107.000],
    ["M9", 74.360, 111.000],
    ["M9", 74.360, 115.000],
    ["M9", 74.360, 119.000],
    ["M9", 117.560, 107.000],
    ["M9", 117.560, 111.000],
    ["M9", 117.560, 115.000],
    ["M9", 117.560, 119.000],
    ["M9", 171.560, 107.000],
    ["M9", 171.560, 111.000],
    ["M9", 171.560, 115.000],
    ["M9", 171.560, 119.000],
    ["M9", 214.760, 107.000],
    ["M9", 214.760, 111.000],
    ["M9", 214.760, 115.000],
    ["M9", 214.760, 119.000],
    ["M9", 225.560, 107.000],
    ["M9", 225.560, 111.000],
    ["M9", 225.560, 115.000],
    ["M9", 225.560, 119.000],
    ["M9", 268.760, 107.000],
    ["M9", 268.760, 111.000],
    ["M9", 268.760, 115.000],
    ["M9", 268.760, 119.000],
    ["M9", 311.960, 107.000],
    ["M9", 311.960, 111.000],
    ["M9", 311.960, 115.000],
    ["M9", 311.960, 119.000],
    ["M9", 322.760, 107.000],
    ["M9", 322.760, 111.000],
    ["M9", 322.760, 115.000],
    ["M9", 322.760, 119.000],
    ["M9", 365.960, 107.000],
    ["M9", 365.960, 111.000],
    ["M9", 365.960, 115.000],
    ["M9", 365.960, 119.000],
    ["M9", 376.760, 107.000],
    ["M9", 376.760, 111.000],
    ["M9", 376.760, 115.000],
    ["M9", 376.760, 119.000],
    ["M9", 419.960, 107.000],
    ["M9", 419.960, 111.000],
    ["M9", 419.960, 115.000],
    ["M9", 419.960, 119.000],
    ["M9", 463.160, 107.000],
    ["M9", 463.160, 111.000],
    ["M9", 463.160, 115.000],
    ["M9", 463.160, 119.000],
    ["M9", 473.960, 107.000],
    ["M9", 473.960, 111.000],
    ["M9", 473.960, 115.000],
    ["M9", 473.960, 119.000],
    ["M9", 20.360, 157.000],
    ["M9", 20.360, 161.000],
    ["M9", 20.360, 165.000],
    ["M9", 20.360, 169.000],
    ["M9", 63.560, 157.000],
    ["M9", 63.560, 161.000],
    ["M9", 63.560, 165.000],
    ["M9", 63.560, 169.000],
    ["M9", 74.360, 157.000],
    ["M9", 74.360, 161.000],
    ["M9", 74.360, 165.000],
    ["M9", 74.360, 169.000],
    ["M9", 117.560, 157.000],
    ["M9", 117.560, 161.000],
    ["M9", 117.560, 165.000],
    ["M9", 117.560, 169.000],
    ["M9", 171.560, 157.000],
    ["M9", 171.560, 161.000],
    ["M9", 171.560, 165.000],
    ["M9", 171.560, 169.000],
    ["M9", 214.760, 157.000],
    ["M9", 214.760, 161.000],
    ["M9", 214.760, 165.000],
    ["M9", 214.760, 169.000],
    ["M9", 225.560, 157.000],
    ["M9", 225.560, 161.000],
    ["M9", 225.560, 165.000],
    ["M9", 225.560, 169.000],
    ["M9", 268.760, 157.000],
    ["M9", 268.760, 161.000],
    ["M9", 268.760, 165.000],
    ["M9", 268.760, 169.000],
    ["M9", 311.960, 157.000],
    ["M9", 311.960, 161.000],
    ["M9", 311.960, 165.000],
    ["M9", 311.960, 169.000],
    ["M9", 322.760, 157.000],
    ["M9", 322.760, 161.000],
    ["M9", 322.760, 165.000],
    ["M9", 322.760, 169.000],
    ["M9", 365.960, 157.000],
    ["M9", 365.960, 161.000],
    ["M9", 365.960, 165.000],
    ["M9", 365.960, 169.000],
    ["M9", 376.760, 157.000],
    ["M9", 376.760, 161.000],
    ["M9", 376.760, 165.000],
    ["M9", 376.760, 169.000],
    ["M9", 419.960, 157.000],
    ["M9", 419.960, 161.000],
    ["M9", 419.960, 165.000],
    ["M9", 419.960, 169.000],
    ["M9", 463.160, 157.000],
    ["M9", 463.160, 161.000],
    ["M9", 463.160, 165.000],
    ["M9", 463.160, 169.000],
    ["M9", 473.960, 157.000],
    ["M9", 473.960, 161.000],
    ["M9", 473.960, 165.000],
    ["M9", 473.960, 169.000],
    ["M9", 20.360, 207.000],
    ["M9", 20.360, 211.000],
    ["M9", 20.360, 215.000],
    ["M9", 20.360, 219.000],
    ["M9", 63.560, 207.000],
    ["M9", 63.560, 211.000],
    ["M9", 63.560, 215.000],
    ["M9", 63.560, 219.000],
    ["M9", 74.360, 207.000],
    ["M9", 74.360, 211.000],
    ["M9", 74.360, 215.000],
    ["M9", 74.360, 219.000],
    ["M9", 117.560, 207.000],
    ["M9", 117.560, 211.000],
    ["M9", 117.560, 215.000],
    ["M9", 117.560, 219.000],
    ["M9", 171.560, 207.000],
    ["M9", 171.560, 211.000],
    ["M9", 171.560, 215.000],
    ["M9", 171.560, 219.000],
    ["M9", 214.760, 207.000],
    ["M9", 214.760, 211.000],
    ["M9", 214.760, 215.000],
    ["M9", 214.760, 219.000],
    ["M9", 225.560, 207.000],
    ["M9", 225.560, 211.000],
    ["M9", 225.560, 215.000],
    ["M9", 225.560, 219.000],
    ["M9", 268.760, 207.000],
    ["M9", 268.760, 211.000],
    ["M9", 268.760, 215.000],
    ["M9", 268.760, 219.000],
    ["M9", 311.960, 207.000],
    ["M9", 311.960, 211.000],
    ["M9", 311.960, 215.000],
    ["M9", 311.960, 219.000],
    ["M9", 322.760, 207.000],
    ["M9", 322.760, 211.000],
    ["M9", 322.760, 215.000],
    ["M9", 322.760, 219.000],
    ["M9", 365.960, 207.000],
    ["M9", 365.960, 211.000],
    ["M9", 365.960, 215.000],
    ["M9", 365.960, 219.000],
    ["M9", 376.760, 207.000],
    ["M9", 376.760, 211.000],
    ["M9", 376.760, 215.000],
    ["M9", 376.760, 219.000],
    ["M9", 419.960, 207.000],
    ["M9", 419.960, 211.000],
    ["M9", 419.960, 215.000],
    ["M9", 419.960, 219.000],
    ["M9", 463.160, 207.000],
    ["M9", 463.160, 211.000],
    ["M9", 463.160, 215.000],
    ["M9", 463.160, 219.000],
    ["M9", 473.960, 207.000],
    ["M9", 473.960, 211.000],
    ["M9", 473.960, 215.000],
    ["M9", 473.960, 219.000],
    ["M9", 20.360, 257.000],
    ["M9", 20.360, 261.000],
    ["M9", 20.360, 265.000],
    ["M9", 20.360, 269.000],
    ["M9", 63.560, 257.000],
    ["M9", 63.560, 261.000],
    ["M9", 63.560, 265.000],
    ["M9", 63.560, 269.000],
    ["M9", 74.360, 257.000],
    ["M9", 74.360, 261.000],
    ["M9", 74.360, 265.000],
    ["M9", 74.360, 269.000],
    ["M9", 117.560, 257.000],
    ["M9", 117.560, 261.000],
    ["M9", 117.560, 265.000],
    ["M9", 117.560, 269.000],
    ["M9", 171.560, 257.000],
    ["M9", 171.560, 261.000],
    ["M9", 171.560, 265.000],
    ["M9", 171.560, 269.000],
    ["M9", 214.760, 257.000],
    ["M9", 214.760, 261.000],
    ["M9", 214.760, 265.000],
    ["M9", 214.760, 269.000],
    ["M9", 225.560, 257.000],
    ["M9", 225.560, 261.000],
    ["M9", 225.560, 265.000],
    ["M9", 225.560, 269.000],
    ["M9", 268.760, 257.000],
    ["M9", 268.760, 261.000],
    ["M9", 268.760, 265.000],
    ["M9", 268.760, 269.000],
    ["M9", 311.960, 257.000],
    ["M9", 311.960, 261.000],
    ["M9", 311.960, 265.000],
    ["M9", 311.960, 269.000],
    ["M9", 322.760, 257.000],
    ["M9", 322.760, 261.000],
    ["M9", 322.760, 265.000],
    ["M9", 322.760, 269.000],
    ["M9", 365.960, 257.000],
    ["M9", 365.960, 261.000],
    ["M9", 365.960, 265.000],
    ["M9", 365.960, 269.000],
    ["M9", 376.760, 257.000],
    ["M9", 376.760, 261.000],
    ["M9", 376.760, 265.000],
    ["M9", 376.760, 269.000],
    ["M9", 419.960, 257.000],
    ["M9", 419.960, 261.000],
    ["M9", 419.960, 265.000],
    ["M9", 419.960, 269.000],
    ["M9", 463.160, 257.000],
    ["M9", 463.160, 261.000],
    ["M9", 463.160, 265.000],
    ["M9", 463.160, 269.000],
    ["M9", 473.960, 257.000],
    ["M9", 473.960, 261.000],
    ["M9", 473.960, 265.000],
    ["M9", 473.960, 269.000],
]
sources.VSS = [
    ["M9", 36.560, 32.000],
    ["M9", 36.560, 36.000],
    ["M9", 36.560, 40.000],
    ["M9", 36.560, 44.000],
    ["M9", 47.360, 32.000],
    ["M9", 47.360, 36.000],
    ["M9", 47.360, 40.000],
    ["M9", 47.360, 44.000],
    ["M9", 90.560, 32.000],
    ["M9", 90.560, 36.000],
    ["M9", 90.560, 40.000],
    ["M9", 90.560, 44.000],
    ["M9", 101.360, 32.000],
    ["M9", 101.360, 36.000],
    ["M9", 101.360, 40.000],
    ["M9", 101.360, 44.000],
    ["M9", 144.560, 32.000],
    ["M9", 144.560, 36.000],
    ["M9", 144.560, 40.000],
    ["M9", 144.560, 44.000],
    ["M9", 187.760, 32.000],
    ["M9", 187.760, 36.000],
    ["M9", 187.760, 40.000],
    ["M9", 187.760, 44.000],
    ["M9", 198.560, 32.000],
    ["M9", 198.560, 36.000],
    ["M9", 198.560, 40.000],
    ["M9", 198.560, 44.000],
    ["M9", 241.760, 32.000],
    ["M9", 241.760, 36.000],
    ["M9", 241.760, 40.000],
    ["M9", 241.760, 44.000],
    ["M9", 295.760, 32.000],
    ["M9", 295.760, 36.000],
    ["M9", 295.760, 40.000],
    ["M9", 295.760, 44.000],
    ["M9", 338.960, 32.000],
    ["M9", 338.960, 36.000],
    ["M9", 338.960, 40.000],
    ["M9", 338.960, 44.000],
    ["M9", 349.760, 32.000],
    ["M9", 349.760, 36.000],
    ["M9", 349.760, 40.000],
    ["M9", 349.760, 44.000],
    ["M9", 392.960, 32.000],
    ["M9", 392.960, 36.000],
    ["M9", 392.960, 40.000],
    ["M9", 392.960, 44.000],
    ["M9", 436.160, 32.000],
    ["M9", 436.160, 36.000],
    ["M9", 436.160, 40.000],
    ["M9", 436.160, 44.000],
    ["M9", 446.960, 32.000],
    ["M9", 446.960, 36.000],
    ["M9", 446.960, 40.000],
    ["M9", 446.960, 44.000],
    ["M9", 36.560, 82.000],
    ["M9", 36.560, 86.000],
    ["M9", 36.560, 90.000],
    ["M9", 36.560, 94.000],
    ["M9", 47.360, 82.000],
    ["M9", 47.360, 86.000],
    ["M9", 47.360, 90.000],
    ["M9", 47.360, 94.000],
    ["M9", 90.560, 82.000],
    ["M9", 90.560, 86.000],
    ["M9", 90.560, 90.000],
    ["M9", 90.560, 94.000],
    ["M9", 101.360, 82.000],
    ["M9", 101.360, 86.000],
    ["M9", 101.360, 90.000],
    ["M9", 101.360, 94.000],
    ["M9", 144.560, 82.000],
    ["M9", 144.560, 86.000],
    ["M9", 144.560, 90.000],
    ["M9", 144.560, 94.000],
    ["M9", 187.760, 82.000],
    ["M9", 187.760, 86.000],
    ["M9", 187.760, 90.000],
    ["M9", 187.760, 94.000],
    ["M9", 198.560, 82.000],
    ["M9", 198.560, 86.000],
    ["M9", 198.560, 90.000],
    ["M9", 198.560, 94.000],
    ["M9", 241.760, 82.000],
    ["M9", 241.760, 86.000],
    ["M9", 241.760, 90.000],
    ["M9", 241.760, 94.000],
    ["M9", 295.760, 82.000],
    ["M9", 295.760, 86.000],
    ["M9", 295.760, 90.000],
    ["M9", 295.760, 94.000],
    ["M9", 338.960, 82.000],
    ["M9", 338.960, 86.000],
    ["M9", 338.960, 90.000],
    ["M9", 338.960, 94.000],
    ["M9", 349.760, 82.000],
    ["M9", 349.760, 86.000],
    ["M9", 349.760, 90.000],
    ["M9", 349.760, 94.000],
    ["M9", 392.960, 82.000],
    ["M9", 392.960, 86.000],
    ["M9", 392.960, 90.000],
    ["M9", 392.960, 94.000],
    ["M9", 436.160, 82.000],
    ["M9", 436.160, 86.000],
    ["M9", 436.160, 90.000],
    ["M9", 436.160, 94.000],
    ["M9", 446.960, 82.000],
    ["M9", 446.960, 86.000],
    ["M9", 446.960, 90.000],
    ["M9", 446.960, 94.000],
    ["M9", 36.560, 132.000],
    ["M9", 36.560, 136.000],
    ["M9", 36.560, 140.000],
    ["M9", 36.560, 144.000],
    ["M9", 47.360, 132.000],
    ["M9", 47.360, 136.000],
    ["M9", 47.360, 140.000],
    ["M9", 47.360, 144.000],
    ["M9", 90.560, 132.000],
    ["M9", 90.560, 136.000],
    ["M9", 90.560, 140.000],
    ["M9", 90.560, 144.000],
    ["M9", 101.360, 132.000],
    ["M9", 101.360, 136.000],
    ["M9", 101.360, 140.000],
    ["M9", 101.360, 144.000],
    ["M9", 144.560, 132.000],
    ["M9", 144.560, 136.000],
    ["M9", 144.560, 140.000],
    ["M9", 144.560, 144.000],
    ["M9", 187.760, 132.000],
    ["M9", 187.760, 136.000],
    ["M9", 187.760, 140.000],
    ["M9", 187.760, 144.000],
    ["M9", 198.560, 132.000],
    ["M9", 198.560, 136.000],
    ["M9", 198.560, 140.000],
    ["M9", 198.560, 144.000],
    ["M9", 241.760, 132.000],
    ["M9", 241.760, 136.000],
    ["M9", 241.760, 140.000],
    ["M9", 241.760, 144.000],
    ["M9", 295.760, 132.000],
    ["M9", 295.760, 136.000],
    ["M9", 295.760, 140.000],
    ["M9", 295.760, 144.000],
    ["M9", 338.960, 132.000],
    ["M9", 338.960, 136.000],
    ["M9", 338.960, 140.000],
    ["M9", 338.960, 144.000],
    ["M9", 349.760, 132.000],
    ["M9", 349.760, 136.000],
    ["M9", 349.760, 140.000],
    ["M9", 349.760, 144.000],
    ["M9", 392.960, 132.000],
    ["M9", 392.960, 136.000],
    ["M9", 392.960, 140.000],
    ["M9", 392.960, 144.000],
    ["M9", 436.160, 132.000],
    ["M9", 436.160, 136.000],
    ["M9", 436.160, 140.000],
    ["M9", 436.160, 144.000],
    ["M9", 446.960, 132.000],
    ["M9", 446.960, 136.000],
    ["M9", 446.960, 140.000],
    ["M9", 446.960, 144.000],
    ["M9", 36.560, 182.000],
    ["M9", 36.560, 186.000],
    ["M9", 36.560, 190.000],
    ["M9", 36.560, 194.000],
    ["M9", 47.360, 182.000],
    ["M9", 47.360, 186.000],
    ["M9", 47.360, 190.000],
    ["M9", 47.360, 194.000],
    ["M9", 90.560, 182.000],
    ["M9", 90.560, 186.000],
    ["M9", 90.560, 190.000],
    ["M9", 90.560, 194.000],
    ["M9", 101.360, 182.000],
    ["M9", 101.360, 186.000],
    ["M9", 101.360, 190.000],
    ["M9", 101.360, 194.000],
    ["M9", 144.560, 182.000],
    ["M9", 144.560, 186.000],
    ["M9", 144.560, 190.000],
    ["M9", 144.560, 194.000],
    ["M9", 187.760, 182.000],
    ["M9", 187.760, 186.000],
    ["M9", 187.760, 190.000],
    ["M9", 187.760, 194.000],
    ["M9", 198.560, 182.000],
    ["M9", 198.560, 186.000],
    ["M9", 198.560, 190.000],
    ["M9", 198.560, 194.000],
    ["M9", 241.760, 182.000],
    ["M9", 241.760, 186.000],
    ["M9", 241.760, 190.000],
    ["M9", 241.760, 194.000],
    ["M9", 295.760, 182.000],
    ["M9", 295.760, 186.000],
    ["M9", 295.760, 190.000],
    ["M9", 295.760, 194.000],
    ["M9", 338.960, 182.000],
    ["M9", 338.960, 186.000],
    ["M9", 338.960, 190.000],
    ["M9", 338.960, 194.000],
    ["M9", 349.760, 182.000],
    ["M9", 349.760, 186.000],
    ["M9", 349.760, 190.000],
    ["M9", 349.760, 194.000],
    ["M9", 392.960, 182.000],
    ["M9", 392.960, 186.000],
    ["M9", 392.960, 190.000],
    ["M9", 392.960, 194.000],
    ["M9", 436.160, 182.000],
    ["M9", 436.160, 186.000],
    ["M9", 436.160, 190.000],
    ["M9", 436.160, 194.000],
    ["M9", 446.960, 182.000],
    ["M9", 446.960, 186.000],
    ["M9", 446.960, 190.000],
    ["M9", 446.960, 194.000],
    ["M9", 36.560, 232.000],
    ["M9", 36.560, 236.000],
    ["M9", 36.560, 240.000],
    ["M9", 36.560, 244.000],
    ["M9", 47.360, 232.000],
    ["M9", 47.360, 236.000],
    ["M9", 47.360, 240.000],
    ["M9", 47.360, 244.000],
    ["M9", 90.560, 232.000],
    ["M9", 90.560, 236.000],
    ["M9", 90.560, 240.000],
    ["M9", 90.560, 244.000],
    ["M9", 101.360, 232.000],
    ["M9", 101.360, 236.000],
    ["M9", 101.360, 240.000],
    ["M9", 101.360, 244.000],
    ["M9", 144.560, 232.000],
    ["M9", 144.560, 236.000],
    ["M9", 144.560, 240.000],
    ["M9", 144.560, 244.000],
    ["M9", 187.760, 232.000],
    ["M9", 187.760, 236.000],
    ["M9", 187.760, 240.000],
    ["M9", 187.760, 244.000],
    ["M9", 198.560, 232.000],
    ["M9", 198.560, 236.000],
    ["M9", 198.560, 240.000],
    ["M9", 198.560, 244.000],
    ["M9", 241.760, 232.000],
    ["M9", 241.760, 236.000],
    ["M9", 241.760, 240.000],
    ["M9", 241.760, 244.000],
    ["M9", 295.760, 232.000],
    ["M9", 295.760, 236.000],
    ["M9", 295.760, 240.000],
    ["M9", 295.760, 244.000],
    ["M9", 338.960, 232.000],
    ["M9", 338.960, 236.000],
    ["M9", 338.960, 240.000],
    ["M9", 338.960, 244.000],
    ["M9", 349.760, 232.000],
    ["M9", 349.760, 236.000],
    ["M9", 349.760, 240.000],
    ["M9", 349.760, 244.000],
    ["M9", 392.960, 232.000],
    ["M9", 392.960, 236.000],
    ["M9", 392.960, 240.000],
    ["M9", 392.960, 244.000],
    ["M9", 436.160, 232.000],
    ["M9", 436.160, 236.000],
    ["M9", 436.160, 240.000],
    ["M9", 436.160, 244.000],
    ["M9", 446.960, 232.000],
    ["M9", 446.960, 236.000],
    ["M9", 446.960, 240.000],
    ["M9", 446.960, 244.000],
]
# End of bump feed points
