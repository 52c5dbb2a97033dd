# =============================================================================
# rtu_top_lowpower.toml : sign-off of the low-power routing unit top (release 4.0)
# =============================================================================

include  = "signoff/rtu_top_lowpower.limits.toml"
design   = "build/lowpower/design_lowpower.json"
patience = 4

# The partition's views that the top is timed against: the routed ones from
# the partition's final layout. The early run on the placed top selects the
# placed ones with -D port_views=views.
[vars]
port_views = "routed_views"

[files]
synth = "build/rtu_top_lowpower/synth.v"
def   = "build/rtu_top_lowpower/final.def"
gds   = "build/rtu_top_lowpower/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtu_top_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Hardened partition and macros
# -----------------------------------------------------------------------------
[[macro]]
name = "rtu_port"
lef  = "build/rtu_port_lowpower/$port_views/rtu_port.lef"
gds  = "build/rtu_port_lowpower/final.gds"
lib  = { slow = "build/rtu_port_lowpower/$port_views/rtu_port_SS.lib", typical = "build/rtu_port_lowpower/$port_views/rtu_port_TT.lib", fast = "build/rtu_port_lowpower/$port_views/rtu_port_FF.lib" }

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
# below is generated from the floorplan database (make lowpower-power-sources):
# do not edit it by hand.

# Bump feed points, written by flow/lib/power_sources.tcl (make power-sources)
[power]
sources.VDD = [
    ["M9", 6.860, 4.000],
    ["M9", 6.860, 8.000],
    ["M9", 6.860, 12.000],
    ["M9", 6.860, 16.000],
    ["M9", 12.260, 4.000],
    ["M9", 12.260, 8.000],
    ["M9", 12.260, 12.000],
    ["M9", 12.260, 16.000],
    ["M9", 17.660, 4.000],
    ["M9", 17.660, 8.000],
    ["M9", 17.660, 12.000],
    ["M9", 17.660, 16.000],
    ["M9", 55.460, 4.000],
    ["M9", 55.460, 8.000],
    ["M9", 55.460, 12.000],
    ["M9", 55.460, 16.000],
    ["M9", 60.860, 4.000],
    ["M9", 60.860, 8.000],
    ["M9", 60.860, 12.000],
    ["M9", 60.860, 16.000],
    ["M9", 66.260, 4.000],
    ["M9", 66.260, 8.000],
    ["M9", 66.260, 12.000],
    ["M9", 66.260, 16.000],
    ["M9", 104.060, 4.000],
    ["M9", 104.060, 8.000],
    ["M9", 104.060, 12.000],
    ["M9", 104.060, 16.000],
    ["M9", 109.460, 4.000],
    ["M9", 109.460, 8.000],
    ["M9", 109.460, 12.000],
    ["M9", 109.460, 16.000],
    ["M9", 114.860, 4.000],
    ["M9", 114.860, 8.000],
    ["M9", 114.860, 12.000],
    ["M9", 114.860, 16.000],
    ["M9", 152.660, 4.000],
    ["M9", 152.660, 8.000],
    ["M9", 152.660, 12.000],
    ["M9", 152.660, 16.000],
    ["M9", 158.060, 4.000],
    ["M9", 158.060, 8.000],
    ["M9", 158.060, 12.000],
    ["M9", 158.060, 16.000],
    ["M9", 163.460, 4.000],
    ["M9", 163.460, 8.000],
    ["M9", 163.460, 12.000],
    ["M9", 163.460, 16.000],
    ["M9", 206.660, 4.000],
    ["M9", 206.660, 8.000],
    ["M9", 206.660, 12.000],
    ["M9", 206.660, 16.000],
    ["M9", 212.060, 4.000],
    ["M9", 212.060, 8.000],
    ["M9", 212.060, 12.000],
    ["M9", 212.060, 16.000],
    ["M9", 217.460, 4.000],
    ["M9", 217.460, 8.000],
    ["M9", 217.460, 12.000],
    ["M9", 217.460, 16.000],
    ["M9", 255.260, 4.000],
    ["M9", 255.260, 8.000],
    ["M9", 255.260, 12.000],
    ["M9", 255.260, 16.000],
    ["M9", 260.660, 4.000],
    ["M9", 260.660, 8.000],
    ["M9", 260.660, 12.000],
    ["M9", 260.660, 16.000],
    ["M9", 266.060, 4.000],
    ["M9", 266.060, 8.000],
    ["M9", 266.060, 12.000],
    ["M9", 266.060, 16.000],
    ["M9", 303.860, 4.000],
    ["M9", 303.860, 8.000],
    ["M9", 303.860, 12.000],
    ["M9", 303.860, 16.000],
    ["M9", 309.260, 4.000],
    ["M9", 309.260, 8.000],
    ["M9", 309.260, 12.000],
    ["M9", 309.260, 16.000],
    ["M9", 314.660, 4.000],
    ["M9", 314.660, 8.000],
    ["M9", 314.660, 12.000],
    ["M9", 314.660, 16.000],
    ["M9", 352.460, 4.000],
    ["M9", 352.460, 8.000],
    ["M9", 352.460, 12.000],
    ["M9", 352.460, 16.000],
    ["M9", 357.860, 4.000],
    ["M9", 357.860, 8.000],
    ["M9", 357.860, 12.000],
    ["M9", 357.860, 16.000],
    ["M9", 363.260, 4.000],
    ["M9", 363.260, 8.000],
    ["M9", 363.260, 12.000],
    ["M9", 363.260, 16.000],
    ["M9", 406.460, 4.000],
    ["M9", 406.460, 8.000],
    ["M9", 406.460, 12.000],
    ["M9", 406.460, 16.000],
    ["M9", 411.860, 4.000],
    ["M9", 411.860, 8.000],
    ["M9", 411.860, 12.000],
    ["M9", 411.860, 16.000],
    ["M9", 417.260, 4.000],
    ["M9", 417.260, 8.000],
    ["M9", 417.260, 12.000],
    ["M9", 417.260, 16.000],
    ["M9", 6.860, 54.000],
    ["M9", 6.860, 58.000],
    ["M9", 6.860, 62.000],
    ["M9", 6.860, 66.000],
    ["M9", 12.260, 54.000],
    ["M9", 12.260, 58.000],
    ["M9", 12.260, 62.000],
    ["M9", 12.260, 66.000],
    ["M9", 17.660, 54.000],
    ["M9", 17.660, 58.000],
    ["M9", 17.660, 62.000],
    ["M9", 17.660, 66.000],
    ["M9", 55.460, 54.000],
    ["M9", 55.460, 58.000],
    ["M9", 55.460, 62.000],
    ["M9", 55.460, 66.000],
    ["M9", 60.860, 54.000],
    ["M9", 60.860, 58.000],
    ["M9", 60.860, 62.000],
    ["M9", 60.860, 66.000],
    ["M9", 66.260, 54.000],
    ["M9", 66.260, 58.000],
    ["M9", 66.260, 62.000],
    ["M9", 66.260, 66.000],
    ["M9", 104.060, 54.000],
    ["M9", 104.060, 58.000],
    ["M9", 104.060, 62.000],
    ["M9", 104.060, 66.000],
    ["M9", 109.460, 54.000],
    ["M9", 109.460, 58.000],
    ["M9", 109.460, 62.000],
    ["M9", 109.460, 66.000],
    ["M9", 114.860, 54.000],
    ["M9", 114.860, 58.000],
    ["M9", 114.860, 62.000],
    ["M9", 114.860, 66.000],
    ["M9", 152.660, 54.000],
    ["M9", 152.660, 58.000],
    ["M9", 152.660, 62.000],
    ["M9", 152.660, 66.000],
    ["M9", 158.060, 54.000],
    ["M9", 158.060, 58.000],
    ["M9", 158.060, 62.000],
    ["M9", 158.060, 66.000],
    ["M9", 163.460, 54.000],
    ["M9", 163.460, 58.000],
    ["M9", 163.460, 62.000],
    ["M9", 163.460, 66.000],
    ["M9", 206.660, 54.000],
    ["M9", 206.660, 58.000],
    ["M9", 206.660, 62.000],
    ["M9", 206.660, 66.000],
    ["M9", 212.060, 54.000],
    ["M9", 212.060, 58.000],
    ["M9", 212.060, 62.000],
    ["M9", 212.060, 66.000],
    ["M9", 217.460, 54.000],
    ["M9", 217.460, 58.000],
    ["M9", 217.460, 62.000],
    ["M9", 217.460, 66.000],
    ["M9", 255.260, 54.000],
    ["M9", 255.260, 58.000],
    ["M9", 255.260, 62.000],
    ["M9", 255.260, 66.000],
    ["M9", 260.660, 54.000],
    ["M9", 260.660, 58.000],
    ["M9", 260.660, 62.000],
    ["M9", 260.660, 66.000],
    ["M9", 266.060, 54.000],
    ["M9", 266.060, 58.000],
    ["M9", 266.060, 62.000],
    ["M9", 266.060, 66.000],
    ["M9", 303.860, 54.000],
    ["M9", 303.860, 58.000],
    ["M9", 303.860, 62.000],
    ["M9", 303.860, 66.000],
    ["M9", 309.260, 54.000],
    ["M9", 309.260, 58.000],
    ["M9", 309.260, 62.000],
    ["M9", 309.260, 66.000],
    ["M9", 314.660, 54.000],
    ["M9", 314.660, 58.000],
    ["M9", 314.660, 62.000],
    ["M9", 314.660, 66.000],
    ["M9", 352.460, 54.000],
    ["M9", 352.460, 58.000],
    ["M9", 352.460, 62.000],
    ["M9", 352.460, 66.000],
    ["M9", 357.860, 54.000],
    ["M9", 357.860, 58.000],
    ["M9", 357.860, 62.000],
    ["M9", 357.860, 66.000],
    ["M9", 363.260, 54.000],
    ["M9", 363.260, 58.000],
    ["M9", 363.260, 62.000],
    ["M9", 363.260, 66.000],
    ["M9", 406.460, 54.000],
    ["M9", 406.460, 58.000],
    ["M9", 406.460, 62.000],
    ["M9", 406.460, 66.000],
    ["M9", 411.860, 54.000],
    ["M9", 411.860, 58.000],
    ["M9", 411.860, 62.000],
    ["M9", 411.860, 66.000],
    ["M9", 417.260, 54.000],
    ["M9", 417.260, 58.000],
    ["M9", 417.260, 62.000],
    ["M9", 417.260, 66.000],
    ["M9", 6.860, 104.000],
    ["M9", 6.860, 108.000],
    ["M9", 6.860, 112.000],
    ["M9", 6.860, 116.000],
    ["M9", 12.260, 104.000],
    ["M9", 12.260, 108.000],
    ["M9", 12.260, 112.000],
    ["M9", 12.260, 116.000],
    ["M9", 17.660, 104.000],
    ["M9", 17.660, 108.000],
    ["M9", 17.660, 112.000],
    ["M9", 17.660, 116.000],
    ["M9", 55.460, 104.000],
    ["M9", 55.460, 108.000],
    ["M9", 55.460, 112.000],
    ["M9", 55.460, 116.000],
    ["M9", 60.860, 104.000],
    ["M9", 60.860, 108.000],
    ["M9", 60.860, 112.000],
    ["M9", 60.860, 116.000],
    ["M9", 66.260, 104.000],
    ["M9", 66.260, 108.000],
    ["M9", 66.260, 112.000],
    ["M9", 66.260, 116.000],
    ["M9", 104.060, 104.000],
    ["M9", 104.060, 108.000],
    ["M9", 104.060, 112.000],
    ["M9", 104.060, 116.000],
    ["M9", 109.460, 104.000],
    ["M9", 109.460, 108.000],
    ["M9", 109.460, 112.000],
    ["M9", 109.460, 116.000],
    ["M9", 114.860, 104.000],
    ["M9", 114.860, 108.000],
    ["M9", 114.860, 112.000],
    ["M9", 114.860, 116.000],
    ["M9", 152.660, 104.000],
    ["M9", 152.660, 108.000],
    ["M9", 152.660, 112.000],
    ["M9", 152.660, 116.000],
    ["M9", 158.060, 104.000],
    ["M9", 158.060, 108.000],
    ["M9", 158.060, 112.000],
    ["M9", 158.060, 116.000],
    ["M9", 163.460, 104.000],
    ["M9", 163.460, 108.000],
    ["M9", 163.460, 112.000],
    ["M9", 163.460, 116.000],
    ["M9", 206.660, 104.000],
    ["M9", 206.660, 108.000],
    ["M9", 206.660, 112.000],
    ["M9", 206.660, 116.000],
    ["M9", 212.060, 104.000],
    ["M9", 212.060, 108.000],
    ["M9", 212.060, 112.000],
    ["M9", 212.060, 116.000],
    ["M9", 217.460, 104.000],
    ["M9", 217.460, 108.000],
    ["M9", 217.460, 112.000],
    ["M9", 217.460, 116.000],
    ["M9", 255.260, 104.000],
    ["M9", 255.260, 108.000],
    ["M9", 255.260, 112.000],
    ["M9", 255.260, 116.000],
    ["M9", 260.660, 104.000],
    ["M9", 260.660, 108.000],
    ["M9", 260.660, 112.000],
    ["M9", 260.660, 116.000],
    ["M9", 266.060, 104.000],
    ["M9", 266.060, 108.000],
    ["M9", 266.060, 112.000],
    ["M9", 266.060, 116.000],
    ["M9", 303.860, 104.000],
    ["M9", 303.860, 108.000],
    ["M9", 303.860, 112.000],
    ["M9", 303.860, 116.000],
    ["M9", 309.260, 104.000],
    ["M9", 309.260, 108.000],
    ["M9", 309.260, 112.000],
    ["M9", 309.260, 116.000],
    ["M9", 314.660, 104.000],
    ["M9", 314.660, 108.000],
    ["M9", 314.660, 112.000],
    ["M9", 314.660, 116.000],
    ["M9", 352.460, 104.000],
    ["M9", 352.460, 108.000],
    ["M9", 352.460, 112.000],
    ["M9", 352.460, 116.000],
    ["M9", 357.860, 104.000],
    ["M9", 357.860, 108.000],
    ["M9", 357.860, 112.000],
    ["M9", 357.860, 116.000],
    ["M9", 363.260, 104.000],
    ["M9", 363.260, 108.000],
    ["M9", 363.260, 112.000],
    ["M9", 363.260, 116.000],
    ["M9", 406.460, 104.000],
    ["M9", 406.460, 108.000],
    ["M9", 406.460, 112.000],
    ["M9", 406.460, 116.000],
    ["M9", 411.860, 104.000],
    ["M9", 411.860, 108.000],
    ["M9", 411.860, 112.000],
    ["M9", 411.860, 116.000],
    ["M9", 417.260, 104.000],
    ["M9", 417.260, 108.000],
    ["M9", 417.260, 112.000],
    ["M9", 417.260, 116.000],
    ["M9", 6.860, 154.000],
    ["M9", 6.860, 158.000],
    ["M9", 6.860, 162.000],
    ["M9", 6.860, 166.000],
    ["M9", 12.260, 154.000],
    ["M9", 12.260, 158.000],
    ["M9", 12.260, 162.000],
    ["M9", 12.260, 166.000],
    ["M9", 17.660, 154.000],
    ["M9", 17.660, 158.000],
    ["M9", 17.660, 162.000],
    ["M9", 17.660, 166.000],
    ["M9", 55.460, 154.000],
    ["M9", 55.460, 158.000],
    ["M9", 55.460, 162.000],
    ["M9", 55.460, 166.000],
    ["M9", 60.860, 154.000],
    ["M9", 60.860, 158.000],
    ["M9", 60.860, 162.000],
    ["M9", 60.860, 166.000],
    ["M9", 66.260, 154.000],
    ["M9", 66.260, 158.000],
    ["M9", 66.260, 162.000],
    ["M9", 66.260, 166.000],
    ["M9", 104.060, 154.000],
    ["M9", 104.060, 158.000],
    ["M9", 104.060, 162.000],
    ["M9", 104.060, 166.000],
    ["M9", 109.460, 154.000],
    ["M9", 109.460, 158.000],
    ["M9", 109.460, 162.000],
    ["M9", 109.460, 166.000],
    ["M9", 114.860, 154.000],
    ["M9", 114.860, 158.000],
    ["M9", 114.860, 162.000],
    ["M9", 114.860, 166.000],
    ["M9", 152.660, 154.000],
    ["M9", 152.660, 158.000],
    ["M9", 152.660, 162.000],
    ["M9", 152.660, 166.000],
    ["M9", 158.060, 154.000],
    ["M9", 158.060, 158.000],
    ["M9", 158.060, 162.000],
    ["M9", 158.060, 166.000],
    ["M9", 163.460, 154.000],
    ["M9", 163.460, 158.000],
    ["M9", 163.460, 162.000],
    ["M9", 163.460, 166.000],
    ["M9", 206.660, 154.000],
    ["M9", 206.660, 158.000],
    ["M9", 206.660, 162.000],
    ["M9", 206.660, 166.000],
    ["M9", 212.060, 154.000],
    ["M9", 212.060, 158.000],
    ["M9", 212.060, 162.000],
    ["M9", 212.060, 166.000],
    ["M9", 217.460, 154.000],
    ["M9", 217.460, 158.000],
    ["M9", 217.460, 162.000],
    ["M9", 217.460, 166.000],
    ["M9", 255.260, 154.000],
    ["M9", 255.260, 158.000],
    ["M9", 255.260, 162.000],
    ["M9", 255.260, 166.000],
    ["M9", 260.660, 154.000],
    ["M9", 260.660, 158.000],
    ["M9", 260.660, 162.000],
    ["M9", 260.660, 166.000],
    ["M9", 266.060, 154.000],
    ["M9", 266.060, 158.000],
    ["M9", 266.060, 162.000],
    ["M9", 266.060, 166.000],
    ["M9", 303.860, 154.000],
    ["M9", 303.860, 158.000],
    ["M9", 303.860, 162.000],
    ["M9", 303.860, 166.000],
    ["M9", 309.260, 154.000],
    ["M9", 309.260, 158.000],
    ["M9", 309.260, 162.000],
    ["M9", 309.260, 166.000],
    ["M9", 314.660, 154.000],
    ["M9", 314.660, 158.000],
    ["M9", 314.660, 162.000],
    ["M9", 314.660, 166.000],
    ["M9", 352.460, 154.000],
    ["M9", 352.460, 158.000],
    ["M9", 352.460, 162.000],
    ["M9", 352.460, 166.000],
    ["M9", 357.860, 154.000],
    ["M9", 357.860, 158.000],
    ["M9", 357.860, 162.000],
    ["M9", 357.860, 166.000],
    ["M9", 363.260, 154.000],
    ["M9", 363.260, 158.000],
    ["M9", 363.260, 162.000],
    ["M9", 363.260, 166.000],
    ["M9", 406.460, 154.000],
    ["M9", 406.460, 158.000],
    ["M9", 406.460, 162.000],
    ["M9", 406.460, 166.000],
    ["M9", 411.860, 154.000],
    ["M9", 411.860, 158.000],
    ["M9", 411.860, 162.000],
    ["M9", 411.860, 166.000],
    ["M9", 417.260, 154.000],
    ["M9", 417.260, 158.000],
    ["M9", 417.260, 162.000],
    ["M9", 417.260, 166.000],
    ["M9", 6.860, 204.000],
    ["M9", 6.860, 208.000],
    ["M9", 6.860, 212.000],
    ["M9", 6.860, 216.000],
    ["M9", 12.260, 204.000],
    ["M9", 12.260, 208.000],
    ["M9", 12.260, 212.000],
    ["M9", 12.260, 216.000],
    ["M9", 17.660, 204.000],
    ["M9", 17.660, 208.000],
    ["M9", 17.660, 212.000],
    ["M9", 17.660, 216.000],
    ["M9", 55.460, 204.000],
    ["M9", 55.460, 208.000],
    ["M9", 55.460, 212.000],
    ["M9", 55.460, 216.000],
    ["M9", 60.860, 204.000],
    ["M9", 60.860, 208.000],
    ["M9", 60.860, 212.000],
    ["M9", 60.860, 216.000],
    ["M9", 66.260, 204.000],
    ["M9", 66.260, 208.000],
    ["M9", 66.260, 212.000],
    ["M9", 66.260, 216.000],
    ["M9", 104.060, 204.000],
    ["M9", 104.060, 208.000],
    ["M9", 104.060, 212.000],
    ["M9", 104.060, 216.000],
    ["M9", 109.460, 204.000],
    ["M9", 109.460, 208.000],
    ["M9", 109.460, 212.000],
    ["M9", 109.460, 216.000],
    ["M9", 114.860, 204.000],
    ["M9", 114.860, 208.000],
    ["M9", 114.860, 212.000],
    ["M9", 114.860, 216.000],
    ["M9", 152.660, 204.000],
    ["M9", 152.660, 208.000],
    ["M9", 152.660, 212.000],
    ["M9", 152.660, 216.000],
    ["M9", 158.060, 204.000],
    ["M9", 158.060, 208.000],
    ["M9", 158.060, 212.000],
    ["M9", 158.060, 216.000],
    ["M9", 163.460, 204.000],
    ["M9", 163.460, 208.000],
    ["M9", 163.460, 212.000],
    ["M9", 163.460, 216.000],
    ["M9", 206.660, 204.000],
    ["M9", 206.660, 208.000],
    ["M9", 206.660, 212.000],
    ["M9", 206.660, 216.000],
    ["M9", 212.060, 204.000],
    ["M9", 212.060, 208.000],
    ["M9", 212.060, 212.000],
    ["M9", 212.060, 216.000],
    ["M9", 217.460, 204.000],
    ["M9", 217.460, 208.000],
    ["M9", 217.460, 212.000],
    ["M9", 217.460, 216.000],
    ["M9", 255.260, 204.000],
    ["M9", 255.260, 208.000],
    ["M9", 255.260, 212.000],
    ["M9", 255.260, 216.000],
    ["M9", 260.660, 204.000],
    ["M9", 260.660, 208.000],
    ["M9", 260.660, 212.000],
    ["M9", 260.660, 216.000],
    ["M9", 266.060, 204.000],
    ["M9", 266.060, 208.000],
    ["M9", 266.060, 212.000],
    ["M9", 266.060, 216.000],
    ["M9", 303.860, 204.000],
    ["M9", 303.860, 208.000],
    ["M9", 303.860, 212.000],
    ["M9", 303.860, 216.000],
    ["M9", 309.260, 204.000],
    ["M9", 309.260, 208.000],
    ["M9", 309.260, 212.000],
    ["M9", 309.260, 216.000],
    ["M9", 314.660, 204.000],
    ["M9", 314.660, 208.000],
    ["M9", 314.660, 212.000],
    ["M9", 314.660, 216.000],
    ["M9", 352.460, 204.000],
    ["M9", 352.460, 208.000],
    ["M9", 352.460, 212.000],
    ["M9", 352.460, 216.000],
    ["M9", 357.860, 204.000],
    ["M9", 357.860, 208.000],
    ["M9", 357.860, 212.000],
    ["M9", 357.860, 216.000],
    ["M9", 363.260, 204.000],
    ["M9", 363.260, 208.000],
    ["M9", 363.260, 212.000],
    ["M9", 363.260, 216.000],
    ["M9", 406.460, 204.000],
    ["M9", 406.460, 208.000],
    ["M9", 406.460, 212.000],
    ["M9", 406.460, 216.000],
    ["M9", 411.860, 204.000],
    ["M9", 411.860, 208.000],
    ["M9", 411.860, 212.000],
    ["M9", 411.860, 216.000],
    ["M9", 417.260, 204.000],
    ["M9", 417.260, 208.000],
    ["M9", 417.260, 212.000],
    ["M9", 417.260, 216.000],
]
sources.VSS = [
    ["M9", 31.160, 29.000],
    ["M9", 31.160, 33.000],
    ["M9", 31.160, 37.000],
    ["M9", 31.160, 41.000],
    ["M9", 36.560, 29.000],
    ["M9", 36.560, 33.000],
    ["M9", 36.560, 37.000],
    ["M9", 36.560, 41.000],
    ["M9", 41.960, 29.000],
    ["M9", 41.960, 33.000],
    ["M9", 41.960, 37.000],
    ["M9", 41.960, 41.000],
    ["M9", 79.760, 29.000],
    ["M9", 79.760, 33.000],
    ["M9", 79.760, 37.000],
    ["M9", 79.760, 41.000],
    ["M9", 85.160, 29.000],
    ["M9", 85.160, 33.000],
    ["M9", 85.160, 37.000],
    ["M9", 85.160, 41.000],
    ["M9", 90.560, 29.000],
    ["M9", 90.560, 33.000],
    ["M9", 90.560, 37.000],
    ["M9", 90.560, 41.000],
    ["M9", 128.360, 29.000],
    ["M9", 128.360, 33.000],
    ["M9", 128.360, 37.000],
    ["M9", 128.360, 41.000],
    ["M9", 133.760, 29.000],
    ["M9", 133.760, 33.000],
    ["M9", 133.760, 37.000],
    ["M9", 133.760, 41.000],
    ["M9", 139.160, 29.000],
    ["M9", 139.160, 33.000],
    ["M9", 139.160, 37.000],
    ["M9", 139.160, 41.000],
    ["M9", 182.360, 29.000],
    ["M9", 182.360, 33.000],
    ["M9", 182.360, 37.000],
    ["M9", 182.360, 41.000],
    ["M9", 187.760, 29.000],
    ["M9", 187.760, 33.000],
    ["M9", 187.760, 37.000],
    ["M9", 187.760, 41.000],
    ["M9", 230.960, 29.000],
    ["M9", 230.960, 33.000],
    ["M9", 230.960, 37.000],
    ["M9", 230.960, 41.000],
    ["M9", 236.360, 29.000],
    ["M9", 236.360, 33.000],
    ["M9", 236.360, 37.000],
    ["M9", 236.360, 41.000],
    ["M9", 241.760, 29.000],
    ["M9", 241.760, 33.000],
    ["M9", 241.760, 37.000],
    ["M9", 241.760, 41.000],
    ["M9", 279.560, 29.000],
    ["M9", 279.560, 33.000],
    ["M9", 279.560, 37.000],
    ["M9", 279.560, 41.000],
    ["M9", 284.960, 29.000],
    ["M9", 284.960, 33.000],
    ["M9", 284.960, 37.000],
    ["M9", 284.960, 41.000],
    ["M9", 290.360, 29.000],
    ["M9", 290.360, 33.000],
    ["M9", 290.360, 37.000],
    ["M9", 290.360, 41.000],
    ["M9", 328.160, 29.000],
    ["M9", 328.160, 33.000],
    ["M9", 328.160, 37.000],
    ["M9", 328.160, 41.000],
    ["M9", 333.560, 29.000],
    ["M9", 333.560, 33.000],
    ["M9", 333.560, 37.000],
    ["M9", 333.560, 41.000],
    ["M9", 338.960, 29.000],
    ["M9", 338.960, 33.000],
    ["M9", 338.960, 37.000],
    ["M9", 338.960, 41.000],
    ["M9", 382.160, 29.000],
    ["M9", 382.160, 33.000],
    ["M9", 382.160, 37.000],
    ["M9", 382.160, 41.000],
    ["M9", 387.560, 29.000],
    ["M9", 387.560, 33.000],
    ["M9", 387.560, 37.000],
    ["M9", 387.560, 41.000],
    ["M9", 392.960, 29.000],
    ["M9", 392.960, 33.000],
    ["M9", 392.960, 37.000],
    ["M9", 392.960, 41.000],
    ["M9", 430.760, 29.000],
    ["M9", 430.760, 33.000],
    ["M9", 430.760, 37.000],
    ["M9", 430.760, 41.000],
    ["M9", 436.160, 29.000],
    ["M9", 436.160, 33.000],
    ["M9", 436.160, 37.000],
    ["M9", 436.160, 41.000],
    ["M9", 441.560, 29.000],
    ["M9", 441.560, 33.000],
    ["M9", 441.560, 37.000],
    ["M9", 441.560, 41.000],
    ["M9", 31.160, 79.000],
    ["M9", 31.160, 83.000],
    ["M9", 31.160, 87.000],
    ["M9", 31.160, 91.000],
    ["M9", 36.560, 79.000],
    ["M9", 36.560, 83.000],
    ["M9", 36.560, 87.000],
    ["M9", 36.560, 91.000],
    ["M9", 41.960, 79.000],
    ["M9", 41.960, 83.000],
    ["M9", 41.960, 87.000],
    ["M9", 41.960, 91.000],
    ["M9", 79.760, 79.000],
    ["M9", 79.760, 83.000],
    ["M9", 79.760, 87.000],
    ["M9", 79.760, 91.000],
    ["M9", 85.160, 79.000],
    ["M9", 85.160, 83.000],
    ["M9", 85.160, 87.000],
    ["M9", 85.160, 91.000],
    ["M9", 90.560, 79.000],
    ["M9", 90.560, 83.000],
    ["M9", 90.560, 87.000],
    ["M9", 90.560, 91.000],
    ["M9", 128.360, 79.000],
    ["M9", 128.360, 83.000],
    ["M9", 128.360, 87.000],
    ["M9", 128.360, 91.000],
    ["M9", 133.760, 79.000],
    ["M9", 133.760, 83.000],
    ["M9", 133.760, 87.000],
    ["M9", 133.760, 91.000],
    ["M9", 139.160, 79.000],
    ["M9", 139.160, 83.000],
    ["M9", 139.160, 87.000],
    ["M9", 139.160, 91.000],
    ["M9", 182.360, 79.000],
    ["M9", 182.360, 83.000],
    ["M9", 182.360, 87.000],
    ["M9", 182.360, 91.000],
    ["M9", 187.760, 79.000],
    ["M9", 187.760, 83.000],
    ["M9", 187.760, 87.000],
    ["M9", 187.760, 91.000],
    ["M9", 230.960, 79.000],
    ["M9", 230.960, 83.000],
    ["M9", 230.960, 87.000],
    ["M9", 230.960, 91.000],
    ["M9", 236.360, 79.000],
    ["M9", 236.360, 83.000],
    ["M9", 236.360, 87.000],
    ["M9", 236.360, 91.000],
    ["M9", 241.760, 79.000],
    ["M9", 241.760, 83.000],
    ["M9", 241.760, 87.000],
    ["M9", 241.760, 91.000],
    ["M9", 279.560, 79.000],
    ["M9", 279.560, 83.000],
    ["M9", 279.560, 87.000],
    ["M9", 279.560, 91.000],
    ["M9", 284.960, 79.000],
    ["M9", 284.960, 83.000],
    ["M9", 284.960, 87.000],
    ["M9", 284.960, 91.000],
    ["M9", 290.360, 79.000],
    ["M9", 290.360, 83.000],
    ["M9", 290.360, 87.000],
    ["M9", 290.360, 91.000],
    ["M9", 328.160, 79.000],
    ["M9", 328.160, 83.000],
    ["M9", 328.160, 87.000],
    ["M9", 328.160, 91.000],
    ["M9", 333.560, 79.000],
    ["M9", 333.560, 83.000],
    ["M9", 333.560, 87.000],
    ["M9", 333.560, 91.000],
    ["M9", 338.960, 79.000],
    ["M9", 338.960, 83.000],
    ["M9", 338.960, 87.000],
    ["M9", 338.960, 91.000],
    ["M9", 382.160, 79.000],
    ["M9", 382.160, 83.000],
    ["M9", 382.160, 87.000],
    ["M9", 382.160, 91.000],
    ["M9", 387.560, 79.000],
    ["M9", 387.560, 83.000],
    ["M9", 387.560, 87.000],
    ["M9", 387.560, 91.000],
    ["M9", 392.960, 79.000],
    ["M9", 392.960, 83.000],
    ["M9", 392.960, 87.000],
    ["M9", 392.960, 91.000],
    ["M9", 430.760, 79.000],
    ["M9", 430.760, 83.000],
    ["M9", 430.760, 87.000],
    ["M9", 430.760, 91.000],
    ["M9", 436.160, 79.000],
    ["M9", 436.160, 83.000],
    ["M9", 436.160, 87.000],
    ["M9", 436.160, 91.000],
    ["M9", 441.560, 79.000],
    ["M9", 441.560, 83.000],
    ["M9", 441.560, 87.000],
    ["M9", 441.560, 91.000],
    ["M9", 31.160, 129.000],
    ["M9", 31.160, 133.000],
    ["M9", 31.160, 137.000],
    ["M9", 31.160, 141.000],
    ["M9", 36.560, 129.000],
    ["M9", 36.560, 133.000],
    ["M9", 36.560, 137.000],
    ["M9", 36.560, 141.000],
    ["M9", 41.960, 129.000],
    ["M9", 41.960, 133.000],
    ["M9", 41.960, 137.000],
    ["M9", 41.960, 141.000],
    ["M9", 79.760, 129.000],
    ["M9", 79.760, 133.000],
    ["M9", 79.760, 137.000],
    ["M9", 79.760, 141.000],
    ["M9", 85.160, 129.000],
    ["M9", 85.160, 133.000],
    ["M9", 85.160, 137.000],
    ["M9", 85.160, 141.000],
    ["M9", 90.560, 129.000],
    ["M9", 90.560, 133.000],
    ["M9", 90.560, 137.000],
    ["M9", 90.560, 141.000],
    ["M9", 128.360, 129.000],
    ["M9", 128.360, 133.000],
    ["M9", 128.360, 137.000],
    ["M9", 128.360, 141.000],
    ["M9", 133.760, 129.000],
    ["M9", 133.760, 133.000],
    ["M9", 133.760, 137.000],
    ["M9", 133.760, 141.000],
    ["M9", 139.160, 129.000],
    ["M9", 139.160, 133.000],
    ["M9", 139.160, 137.000],
    ["M9", 139.160, 141.000],
    ["M9", 182.360, 129.000],
    ["M9", 182.360, 133.000],
    ["M9", 182.360, 137.000],
    ["M9", 182.360, 141.000],
    ["M9", 187.760, 129.000],
    ["M9", 187.760, 133.000],
    ["M9", 187.760, 137.000],
    ["M9", 187.760, 141.000],
    ["M9", 230.960, 129.000],
    ["M9", 230.960, 133.000],
    ["M9", 230.960, 137.000],
    ["M9", 230.960, 141.000],
    ["M9", 236.360, 129.000],
    ["M9", 236.360, 133.000],
    ["M9", 236.360, 137.000],
    ["M9", 236.360, 141.000],
    ["M9", 241.760, 129.000],
    ["M9", 241.760, 133.000],
    ["M9", 241.760, 137.000],
    ["M9", 241.760, 141.000],
    ["M9", 279.560, 129.000],
    ["M9", 279.560, 133.000],
    ["M9", 279.560, 137.000],
    ["M9", 279.560, 141.000],
    ["M9", 284.960, 129.000],
    ["M9", 284.960, 133.000],
    ["M9", 284.960, 137.000],
    ["M9", 284.960, 141.000],
    ["M9", 290.360, 129.000],
    ["M9", 290.360, 133.000],
    ["M9", 290.360, 137.000],
    ["M9", 290.360, 141.000],
    ["M9", 328.160, 129.000],
    ["M9", 328.160, 133.000],
    ["M9", 328.160, 137.000],
    ["M9", 328.160, 141.000],
    ["M9", 333.560, 129.000],
    ["M9", 333.560, 133.000],
    ["M9", 333.560, 137.000],
    ["M9", 333.560, 141.000],
    ["M9", 338.960, 129.000],
    ["M9", 338.960, 133.000],
    ["M9", 338.960, 137.000],
    ["M9", 338.960, 141.000],
    ["M9", 382.160, 129.000],
    ["M9", 382.160, 133.000],
    ["M9", 382.160, 137.000],
    ["M9", 382.160, 141.000],
    ["M9", 387.560, 129.000],
    ["M9", 387.560, 133.000],
    ["M9", 387.560, 137.000],
    ["M9", 387.560, 141.000],
    ["M9", 392.960, 129.000],
    ["M9", 392.960, 133.000],
    ["M9", 392.960, 137.000],
    ["M9", 392.960, 141.000],
    ["M9", 430.760, 129.000],
    ["M9", 430.760, 133.000],
    ["M9", 430.760, 137.000],
    ["M9", 430.760, 141.000],
    ["M9", 436.160, 129.000],
    ["M9", 436.160, 133.000],
    ["M9", 436.160, 137.000],
    ["M9", 436.160, 141.000],
    ["M9", 441.560, 129.000],
    ["M9", 441.560, 133.000],
    ["M9", 441.560, 137.000],
    ["M9", 441.560, 141.000],
    ["M9", 31.160, 179.000],
    ["M9", 31.160, 183.000],
    ["M9", 31.160, 187.000],
    ["M9", 31.160, 191.000],
    ["M9", 36.560, 179.000],
    ["M9", 36.560, 183.000],
    ["M9", 36.560, 187.000],
    ["M9", 36.560, 191.000],
    ["M9", 41.960, 179.000],
    ["M9", 41.960, 183.000],
    ["M9", 41.960, 187.000],
    ["M9", 41.960, 191.000],
    ["M9", 79.760, 179.000],
    ["M9", 79.760, 183.000],
    ["M9", 79.760, 187.000],
    ["M9", 79.760, 191.000],
    ["M9", 85.160, 179.000],
    ["M9", 85.160, 183.000],
    ["M9", 85.160, 187.000],
    ["M9", 85.160, 191.000],
    ["M9", 90.560, 179.000],
    ["M9", 90.560, 183.000],
    ["M9", 90.560, 187.000],
    ["M9", 90.560, 191.000],
    ["M9", 128.360, 179.000],
    ["M9", 128.360, 183.000],
    ["M9", 128.360, 187.000],
    ["M9", 128.360, 191.000],
    ["M9", 133.760, 179.000],
    ["M9", 133.760, 183.000],
    ["M9", 133.760, 187.000],
    ["M9", 133.760, 191.000],
    ["M9", 139.160, 179.000],
    ["M9", 139.160, 183.000],
    ["M9", 139.160, 187.000],
    ["M9", 139.160, 191.000],
    ["M9", 182.360, 179.000],
    ["M9", 182.360, 183.000],
    ["M9", 182.360, 187.000],
    ["M9", 182.360, 191.000],
    ["M9", 187.760, 179.000],
    ["M9", 187.760, 183.000],
    ["M9", 187.760, 187.000],
    ["M9", 187.760, 191.000],
    ["M9", 230.960, 179.000],
    ["M9", 230.960, 183.000],
    ["M9", 230.960, 187.000],
    ["M9", 230.960, 191.000],
    ["M9", 236.360, 179.000],
    ["M9", 236.360, 183.000],
    ["M9", 236.360, 187.000],
    ["M9", 236.360, 191.000],
    ["M9", 241.760, 179.000],
    ["M9", 241.760, 183.000],
    ["M9", 241.760, 187.000],
    ["M9", 241.760, 191.000],
    ["M9", 279.560, 179.000],
    ["M9", 279.560, 183.000],
    ["M9", 279.560, 187.000],
    ["M9", 279.560, 191.000],
    ["M9", 284.960, 179.000],
    ["M9", 284.960, 183.000],
    ["M9", 284.960, 187.000],
    ["M9", 284.960, 191.000],
    ["M9", 290.360, 179.000],
    ["M9", 290.360, 183.000],
    ["M9", 290.360, 187.000],
    ["M9", 290.360, 191.000],
    ["M9", 328.160, 179.000],
    ["M9", 328.160, 183.000],
    ["M9", 328.160, 187.000],
    ["M9", 328.160, 191.000],
    ["M9", 333.560, 179.000],
    ["M9", 333.560, 183.000],
    ["M9", 333.560, 187.000],
    ["M9", 333.560, 191.000],
    ["M9", 338.960, 179.000],
    ["M9", 338.960, 183.000],
    ["M9", 338.960, 187.000],
    ["M9", 338.960, 191.000],
    ["M9", 382.160, 179.000],
    ["M9", 382.160, 183.000],
    ["M9", 382.160, 187.000],
    ["M9", 382.160, 191.000],
    ["M9", 387.560, 179.000],
    ["M9", 387.560, 183.000],
    ["M9", 387.560, 187.000],
    ["M9", 387.560, 191.000],
    ["M9", 392.960, 179.000],
    ["M9", 392.960, 183.000],
    ["M9", 392.960, 187.000],
    ["M9", 392.960, 191.000],
    ["M9", 430.760, 179.000],
    ["M9", 430.760, 183.000],
    ["M9", 430.760, 187.000],
    ["M9", 430.760, 191.000],
    ["M9", 436.160, 179.000],
    ["M9", 436.160, 183.000],
    ["M9", 436.160, 187.000],
    ["M9", 436.160, 191.000],
    ["M9", 441.560, 179.000],
    ["M9", 441.560, 183.000],
    ["M9", 441.560, 187.000],
    ["M9", 441.560, 191.000],
    ["M9", 31.160, 229.000],
    ["M9", 31.160, 233.000],
    ["M9", 31.160, 237.000],
    ["M9", 31.160, 241.000],
    ["M9", 36.560, 229.000],
    ["M9", 36.560, 233.000],
    ["M9", 36.560, 237.000],
    ["M9", 36.560, 241.000],
    ["M9", 41.960, 229.000],
    ["M9", 41.960, 233.000],
    ["M9", 41.960, 237.000],
    ["M9", 41.960, 241.000],
    ["M9", 79.760, 229.000],
    ["M9", 79.760, 233.000],
    ["M9", 79.760, 237.000],
    ["M9", 79.760, 241.000],
    ["M9", 85.160, 229.000],
    ["M9", 85.160, 233.000],
    ["M9", 85.160, 237.000],
    ["M9", 85.160, 241.000],
    ["M9", 90.560, 229.000],
    ["M9", 90.560, 233.000],
    ["M9", 90.560, 237.000],
    ["M9", 90.560, 241.000],
    ["M9", 128.360, 229.000],
    ["M9", 128.360, 233.000],
    ["M9", 128.360, 237.000],
    ["M9", 128.360, 241.000],
    ["M9", 133.760, 229.000],
    ["M9", 133.760, 233.000],
    ["M9", 133.760, 237.000],
    ["M9", 133.760, 241.000],
    ["M9", 139.160, 229.000],
    ["M9", 139.160, 233.000],
    ["M9", 139.160, 237.000],
    ["M9", 139.160, 241.000],
    ["M9", 182.360, 229.000],
    ["M9", 182.360, 233.000],
    ["M9", 182.360, 237.000],
    ["M9", 182.360, 241.000],
    ["M9", 187.760, 229.000],
    ["M9", 187.760, 233.000],
    ["M9", 187.760, 237.000],
    ["M9", 187.760, 241.000],
    ["M9", 230.960, 229.000],
    ["M9", 230.960, 233.000],
    ["M9", 230.960, 237.000],
    ["M9", 230.960, 241.000],
    ["M9", 236.360, 229.000],
    ["M9", 236.360, 233.000],
    ["M9", 236.360, 237.000],
    ["M9", 236.360, 241.000],
    ["M9", 241.760, 229.000],
    ["M9", 241.760, 233.000],
    ["M9", 241.760, 237.000],
    ["M9", 241.760, 241.000],
    ["M9", 279.560, 229.000],
    ["M9", 279.560, 233.000],
    ["M9", 279.560, 237.000],
    ["M9", 279.560, 241.000],
    ["M9", 284.960, 229.000],
    ["M9", 284.960, 233.000],
    ["M9", 284.960, 237.000],
    ["M9", 284.960, 241.000],
    ["M9", 290.360, 229.000],
    ["M9", 290.360, 233.000],
    ["M9", 290.360, 237.000],
    ["M9", 290.360, 241.000],
    ["M9", 328.160, 229.000],
    ["M9", 328.160, 233.000],
    ["M9", 328.160, 237.000],
    ["M9", 328.160, 241.000],
    ["M9", 333.560, 229.000],
    ["M9", 333.560, 233.000],
    ["M9", 333.560, 237.000],
    ["M9", 333.560, 241.000],
    ["M9", 338.960, 229.000],
    ["M9", 338.960, 233.000],
    ["M9", 338.960, 237.000],
    ["M9", 338.960, 241.000],
    ["M9", 382.160, 229.000],
    ["M9", 382.160, 233.000],
    ["M9", 382.160, 237.000],
    ["M9", 382.160, 241.000],
    ["M9", 387.560, 229.000],
    ["M9", 387.560, 233.000],
    ["M9", 387.560, 237.000],
    ["M9", 387.560, 241.000],
    ["M9", 392.960, 229.000],
    ["M9", 392.960, 233.000],
    ["M9", 392.960, 237.000],
    ["M9", 392.960, 241.000],
    ["M9", 430.760, 229.000],
    ["M9", 430.760, 233.000],
    ["M9", 430.760, 237.000],
    ["M9", 430.760, 241.000],
    ["M9", 436.160, 229.000],
    ["M9", 436.160, 233.000],
    ["M9", 436.160, 237.000],
    ["M9", 436.160, 241.000],
    ["M9", 441.560, 229.000],
    ["M9", 441.560, 233.000],
    ["M9", 441.560, 237.000],
    ["M9", 441.560, 241.000],
]
# End of bump feed points
