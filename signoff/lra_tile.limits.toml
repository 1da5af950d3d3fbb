# lra_tile: one of the eight product-array tiles, hardened once and placed
# eight times by lra_unit. Port budgets of the tile are the implementation's.

kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling twice the plan (size check allows 1.5x of this)
cells = 48000

[limits]
# share of the 3% static-drop budget per rail; lra_unit takes the other 2%
ir_drop_pct = 1.0

[routing]
# tiles route on M1 to M5
top_layer = "M5"

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: 2:1 die from the first synthesis at 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 7100
max = 7142
