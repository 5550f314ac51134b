# Coder lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size of one lane, doubled as a ceiling
cells = 6500

[limits]
# Share of the chip's 3% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]
