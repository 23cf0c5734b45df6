kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "bench_max_pass_cycles"
max = 530

[[goal]]
figure = "bench_max_events_per_kcycle"
min = 500

# Outline at 52% starting utilization: 954.24 x 971.46 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 935000
