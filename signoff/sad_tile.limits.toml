# CALLAO-IME SAD tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

# Core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: the tile's cells at 62% utilization of its core,
# with the core margin, near square
[[goal]]
figure = "die_area_um2"
max = 8710
