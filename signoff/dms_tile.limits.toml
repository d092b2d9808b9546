# Cuenca-DMS logic tile: sign-off limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the tile estimate of 26,000 cells
cells = 52000

# core clock in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# signal routing on M1 to M5 only, supply pins no higher
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the tile's share of the 3% static drop budget; the top takes the other 2%
[limits]
ir_drop_pct = 1.0
