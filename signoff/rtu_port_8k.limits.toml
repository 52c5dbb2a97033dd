# Port partition rtu_port_8k: the specification's limits at the 1 GHz speed
# grade, for the 8,192-LID derivative of release 4.0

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

# Macro power for IR analysis: the specification's 2 and 2 mW at 900 MHz,
# and twice its 3 mW of a 256x64 bank for a 256x128 bank of twice the
# columns, all scaled by 1000/900 for the faster clock and rounded up
[power.macro_mw]
fakeram_256x128    = 6.67
fakeram7_256x32    = 2.23
fakeregfile_128x64 = 2.23

# Functional clock, 1 GHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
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

# Outline at the specification's 52% start, with the table's four
# 256x128 banks in place of four 256x64 banks
[[goal]]
figure = "die_area_um2"
max    = 18600
