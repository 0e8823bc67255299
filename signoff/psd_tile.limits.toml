# Nooksack-PSD state tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                     # twice the tile's estimate of 17,000

[limits]
ir_drop_pct = 2.0                 # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
