# Port partition rtu_port: the specification's limits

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

# Outline frozen with the RTL: 108 x 108 um die, core 103.68 um square,
# the first synthesized area at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 11664
