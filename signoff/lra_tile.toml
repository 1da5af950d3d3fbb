include = "signoff/lra_tile.limits.toml"
design = "designs/lra_tile.json"
patience = 2

[files]
# synthesis netlist with the spare cells of the layout added (flow/spares.mk)
synth = "build/lra_tile/synth_spares.v"
def = "build/lra_tile/final.def"
gds = "build/lra_tile/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lra_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lra_tile_shift.sdc"]

# Every tile port is registered, and the top takes 60% of the period on it.
# Input hold comes from the top's earliest launch at the tile pins in flat
# timing at FF, less 10 ps. The reset has the latest, 126 ps, and the
# entries below hold the other inputs to their own figure.
[[timing.port]]
name = "*"
input_pct = [11.35, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# activation data and scale, 0 ps
[[timing.port]]
name = "act_data*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "act_scale*"
input_pct = [0.0, 60.0]

# activation control, 1 ps
[[timing.port]]
name = "act_valid"
input_pct = [0.1, 60.0]

[[timing.port]]
name = "act_en"
input_pct = [0.1, 60.0]

[[timing.port]]
name = "act_token*"
input_pct = [0.1, 60.0]

[[timing.port]]
name = "act_first"
input_pct = [0.1, 60.0]

[[timing.port]]
name = "act_last"
input_pct = [0.1, 60.0]

[[timing.port]]
name = "act_swap"
input_pct = [0.1, 60.0]

# weight data and scale, 17 ps
[[timing.port]]
name = "wgt_data*"
input_pct = [1.54, 60.0]

[[timing.port]]
name = "wgt_scale*"
input_pct = [1.54, 60.0]

# weight valid, 9 ps
[[timing.port]]
name = "wgt_valid"
input_pct = [0.82, 60.0]

# adapter data, scale and operation, 53 ps
[[timing.port]]
name = "adp_data*"
input_pct = [4.78, 60.0]

[[timing.port]]
name = "adp_scale*"
input_pct = [4.78, 60.0]

[[timing.port]]
name = "adp_op*"
input_pct = [4.78, 60.0]

# adapter valid and select, 4 ps
[[timing.port]]
name = "adp_valid"
input_pct = [0.37, 60.0]

[[timing.port]]
name = "adp_sel"
input_pct = [0.37, 60.0]

# job settings, 67 ps
[[timing.port]]
name = "cfg_*"
input_pct = [6.04, 60.0]

# scan enable and test mode, 120 ps
[[timing.port]]
name = "scan_en"
input_pct = [10.81, 60.0]

[[timing.port]]
name = "test_mode"
input_pct = [10.81, 60.0]

# scan inputs, 36 ps
[[timing.port]]
name = "scan_in*"
input_pct = [3.25, 60.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# The accumulator's back-to-back updates are checked by an assertion bound
# into the design, which the sign-off bench cannot carry, so the fault is
# caught by the runs with the assertions.
[[fault]]
patch = "tests/faults/accumulator_stall.patch"
command = "make check-assertions-tile"
says = "accumulator: two single-token beats of one entry on consecutive cycles did not update it on consecutive cycles"

[[fault]]
patch = "tests/faults/overflow_infinity.patch"
fails = "bench:run/case=tile_overflow"

[power]
workload = "case=tile_batch"
