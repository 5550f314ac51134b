# Eudialyte-LWE release 2.0 chip top, a new die: the limits of the chip top, with the outline that the 52% starting utilization gives
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top level alone (the coder lanes are hardened), doubled as a ceiling
cells = 34000

[limits]
# 3% static drop per rail for the chip, shared as 2.5% top and 0.5% lane
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link_fclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift and capture on the core clock pad
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Pixel bus, against pix_clk at its pin
[[timing.port]]
name = ["pix_data*", "pix_line", "pix_frame", "pix_pkt"]
modes = ["func"]
input_ns = [1.0, 5.5]
driver = "sg13g2_buf_4"
against = "pin"

# Link outputs, against the forwarded clock at the receiver
[[timing.port]]
name = ["link_data*", "link_valid", "link_frame"]
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000
against = "pin"

# Status pins: 12 ns from core_clk at its pin to the pad
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, -3.3]
load_ff = 10000
against = "pin"

# Every other port: board driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Sustained input rate: one sample per core cycle
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# Outline from the 52% starting utilization over the release 2.0 netlists: a die of at most 2,555 um square
[[goal]]
figure = "die_area_um2"
max = 6528025
