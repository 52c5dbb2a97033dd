# Compact port partition rtu_port_compact: the specification's limits
# (release 1.1's function in a smaller outline)

kind = "block"
kit  = "asap7"

# Twice the planned 22,000 cells
cells = 44000

# 0.5% of the 3% IR-drop budget; the top holds the other 2.5%
[limits]
ir_drop_pct = 0.5

# Partitions route and carry their grid on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis
[power.macro_mw]
fakeram_256x64     = 3.0
fakeram7_256x32    = 2.0
fakeregfile_128x64 = 2.0

# Functional clock, 900 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# One lookup per cycle on every port
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1000

# Header accepted to route decision
[[goal]]
figure = "bench_route_latency_cycles"
max    = 8

# Compact outline: the cells and macros of release 1.1 at about 72% of the
# core at the end of the flow, 19% less than the 108 x 108 um of release 1.0
# (for example 97.2 x 97.2 um)
[[goal]]
figure = "die_area_um2"
max    = 9450
