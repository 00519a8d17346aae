kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.0 }

# setup at SS (0.63 V, 100 C), hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

# ports in functional mode
[[timing.port]]
name = ["rn_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["ov_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["ls_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one six-slot group per cycle at 800 MHz
[[goal]]
figure = "bench_throughput_muops"
min = 4800

# outline fixed at RTL freeze: core 251.316 x 114.210 um (2.2:1) at 46% starting
# utilization, with its ring to the die edge
[[goal]]
figure = "die_area_um2"
max = 31000
