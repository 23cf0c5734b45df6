kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[decks]
density = true

# Signals on the slices' layers; the top adds TopMetal2 for power only
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 14.546
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.8, 6.5]
against = "pin"

[[timing.port]]
name = "tx_*"
load_ff = 8000

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-1.0, 6.5]
against = "pin"

[[goal]]
figure = "bench_link_events_per_us"
min = 20.0

[[goal]]
figure = "bench_max_pass_cycles"
max = 540

# Outline at 50% starting utilization of the top: 2783.04 x 3095.82 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 8700000
