# lra_unit: the top partition, eight lra_tile instances, ten SRAM macros and
# the top's own logic.

kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; ceiling twice the plan
cells = 28000

[limits]
# share of the 3% static-drop budget per rail; each lra_tile takes 1%
ir_drop_pct = 2.0

[routing]
# the top routes on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# 3 mW assumed for each SRAM macro
fakeram_256x128 = 3.0
fakeram7_256x32 = 3.0
fakeram7_256x256 = 3.0
fakeram7_128x64 = 3.0
fakeram_256x64 = 3.0

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# register ring clock, 100 MHz, asynchronous to core_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# fill stream from the adjacent NoC router
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# result stream, crossing to the L2 side
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# register ring, 4 ns of the 10 ns ring period
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in every mode, and every port in shift, 4 ns of 10 ns
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput: one product per lane per tile per cycle, 8 tiles
[[goal]]
figure = "products_per_lane_cycle"
value = "bench_products_per_cycle / bench_lanes"
min = 8.0

# lanes per tile, the sizing parameter, accepted from 16 to 32
[[goal]]
figure = "bench_lanes"
min = 16
max = 32

# outline at RTL freeze: 3:1 die from the first synthesis at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 136540
max = 137360
