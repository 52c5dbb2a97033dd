# Routing unit top rtu_top_8k: the specification's limits at the 1 GHz speed
# grade, for the 8,192-LID derivative of release 4.0

kind = "block"
kit  = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

# 2.5% of the 3% IR-drop budget; each partition holds the other 0.5%
[limits]
ir_drop_pct = 2.5

# The top routes on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# Functional clocks: core_clk at 1 GHz, tick_clk still from the 100 MHz
# chip reference
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "tick_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# External delays keep the share of the cycle that they have at 900 MHz,
# since the link layers, neighbouring units and crossbar run on the same
# faster clock: 500, 600, 450 and 550 ps become 450, 540, 405 and 495 ps

# Link layers, south edge
[[timing.port]]
name      = ["hdr_*", "cred_*", "tx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Neighbouring units, east and west edges
[[timing.port]]
name      = ["stat_*"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]

# Configuration stream, west edge
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

# Crossbar scheduler, north edge
[[timing.port]]
name      = ["dec_*", "enq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]

# Other ports in the functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# One lookup per cycle on every port
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1000

# Header accepted to route decision
[[goal]]
figure = "bench_route_latency_cycles"
max    = 8

# A port choice reaches every partition's status copy
[[goal]]
figure = "bench_choice_loop_cycles"
max    = 6

# Outline of eight partitions at the specification's 52% start, in two
# rows of four
[[goal]]
figure = "die_area_um2"
max    = 200000
