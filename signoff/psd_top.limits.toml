# Nooksack-PSD top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                     # twice the top's own estimate of 22,000

[limits]
ir_drop_pct = 1.0                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Ports
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["apb_*", "sector_gate"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency
[[goal]]
figure = "bench_bits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 40

# Outline of release 1.5: 1.5:1, from the tiles' 68% start on the release 1.4 netlist and the 12 um channels (release 1.4: 79,751 um2)
[[goal]]
figure = "die_area_um2"
max = 77500
