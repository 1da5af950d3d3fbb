include = "signoff/lra_tile.limits.toml"
design = "designs/lra_tile.json"
patience = 2

[files]
synth = "build/lra_tile/synth.v"
def = "build/lra_tile/final.def"
gds = "build/lra_tile/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lra_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lra_tile_shift.sdc"]

# every tile port is registered, and the top takes 60% of the period on it
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

[power]
workload = "case=tile_batch"
