kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Release 2.0: each bank port has one enable, the delay line reads a bank only when the
# window enters it, and data registers are clocked only with data. Typical corner, whole
# workload run.
[[goal]]
figure = "power_mw"
max = 31.0
