# Onomichi-INFL lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.76
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# Outline at RTL freeze: 52% utilization of the core less macros and halos
[[goal]]
figure = "die_area_um2"
max = 4000000
