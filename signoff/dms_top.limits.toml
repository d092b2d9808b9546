# Cuenca-DMS top level: sign-off limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 19,000 cells
cells = 38000

# crossings between cfg_clk and clk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# configuration clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# hit lanes and triangle stream from the adjacent traversal unit
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# result streams to the adjacent intersection unit
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4 read manager, cluster fabric
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port, clocks and scan included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# signal routing on M1 to M7, supply on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 4.0

# the top's share of the 3% static drop budget; the tile takes the other 1%
[limits]
ir_drop_pct = 2.0

# sustained throughput: tiles/3 hits per cycle, at most four
[[goal]]
figure = "bench_hits_per_kcycle"
min = 3960
