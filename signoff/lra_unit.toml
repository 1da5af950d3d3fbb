include = "signoff/lra_unit.limits.toml"
design = "design.json"
patience = 4

[files]
# synthesis netlist with the spare cells of the layout added (flow/spares.mk)
synth = "build/lra_unit/synth_spares.v"
def = "build/lra_unit/final.def"
gds = "build/lra_unit/final.gds"

[timing]
max_delay_ns = 1.111

# core_rst_n is released by a register of the reset controller at most
# 300 ps after the edge, ring_rst_n within the ring budget
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["sdc/lra_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lra_unit_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "lra_tile"
lef = "build/lra_tile/views/lra_tile.lef"
gds = "build/lra_tile/final.gds"
lib = { slow = "build/lra_tile/views/lra_tile_SS.lib", typical = "build/lra_tile/views/lra_tile_TT.lib", fast = "build/lra_tile/views/lra_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
to = ["u_job.u_request_sync.first_stage*"]
reason = "four-phase copy request, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_job.acknowledge*"]
to = ["u_ring.u_ack_sync.first_stage*"]
reason = "four-phase copy acknowledge, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_job.active*"]
to = ["u_ring.u_busy_sync.first_stage*"]
reason = "STATUS busy is a level that the ring reads up to three ring cycles late"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.bad_kind*"]
to = ["u_ring.u_bad_kind_sync.first_stage*"]
reason = "STATUS bad_kind is a level that the ring reads up to three ring cycles late"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_*"]
to = ["u_job.cfg_*"]
reason = "the job registers load only on the synchronized copy request, and the shadows hold still from the request until the acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the ring node's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains, so the ring reset reaches its synchronizer alone in shift too; the tester holds core_rst_n inactive while it shifts"

# The broadcast's latency is checked by an assertion bound into the design,
# which the sign-off bench cannot carry, so the fault is caught by the runs
# with the assertions.
[[fault]]
patch = "tests/faults/broadcast_extra_stage.patch"
command = "make check-assertions-unit"
says = "activation broadcast: the word read from the activation bank is not in the operand registers of all eight tiles 4 cycles after its read address"

# Clock gating of the top's registers (design review R13 to R15)
[[fault]]
patch = "tests/faults/sequencer_busy_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_busy_gate.patch"
fails = "bench:run/test=small,case=small"

[[fault]]
patch = "tests/faults/u_store_slice_no_select.patch"
fails = "bench:run/test=workload,case=workload"

# The stretched reset on a local gate changes no port, since the next job's
# start reloads every register that it disturbs, so the bound assertions
# catch it.
[[fault]]
patch = "tests/faults/local_gate_stretch.patch"
command = "make check-assertions-unit"
says = "clock gates: the sequencer started groups without a job start"

# The ring node's view of the core after a ring reset, and the set-boundary
# rate, change no result, so the bound assertions catch them.
[[fault]]
patch = "tests/faults/status_sync_ring_reset.patch"
command = "make check-assertions-unit"
says = "status: a STATUS read taken at this edge would show busy other than the job-active value"

[[fault]]
patch = "tests/faults/scale_hold_no_spares.patch"
command = "make check-assertions-unit"
says = "row groups: the first result beats of consecutive row groups of a full-rate batch job left 261 cycles apart"

# the overflow rule reversed in the tiles
[[fault]]
patch = "tests/faults/overflow_infinity.patch"
fails = "bench:run/test=extremes,case=extremes"

[power]
workload = "test=workload,case=workload"
# Feed points every 50 um along each M9 strap stand for the bumps, whose
# pitch the SoC has not fixed yet.
sources.VDD = [
  ["M9", 6.98, 7.0], ["M9", 6.98, 57.0], ["M9", 6.98, 107.0], ["M9", 6.98, 157.0], ["M9", 6.98, 207.0],
  ["M9", 17.78, 7.0], ["M9", 17.78, 57.0], ["M9", 17.78, 107.0], ["M9", 17.78, 157.0], ["M9", 17.78, 207.0],
  ["M9", 28.58, 7.0], ["M9", 28.58, 57.0], ["M9", 28.58, 107.0], ["M9", 28.58, 157.0], ["M9", 28.58, 207.0],
  ["M9", 39.38, 7.0], ["M9", 39.38, 57.0], ["M9", 39.38, 107.0], ["M9", 39.38, 157.0], ["M9", 39.38, 207.0],
  ["M9", 50.18, 7.0], ["M9", 50.18, 57.0], ["M9", 50.18, 107.0], ["M9", 50.18, 157.0], ["M9", 50.18, 207.0],
  ["M9", 60.98, 7.0], ["M9", 60.98, 57.0], ["M9", 60.98, 107.0], ["M9", 60.98, 157.0], ["M9", 60.98, 207.0],
  ["M9", 71.78, 7.0], ["M9", 71.78, 57.0], ["M9", 71.78, 107.0], ["M9", 71.78, 157.0], ["M9", 71.78, 207.0],
  ["M9", 82.58, 7.0], ["M9", 82.58, 57.0], ["M9", 82.58, 107.0], ["M9", 82.58, 157.0], ["M9", 82.58, 207.0],
  ["M9", 93.38, 7.0], ["M9", 93.38, 57.0], ["M9", 93.38, 107.0], ["M9", 93.38, 157.0], ["M9", 93.38, 207.0],
  ["M9", 104.18, 7.0], ["M9", 104.18, 57.0], ["M9", 104.18, 107.0], ["M9", 104.18, 157.0], ["M9", 104.18, 207.0],
  ["M9", 114.98, 7.0], ["M9", 114.98, 57.0], ["M9", 114.98, 107.0], ["M9", 114.98, 157.0], ["M9", 114.98, 207.0],
  ["M9", 125.78, 7.0], ["M9", 125.78, 57.0], ["M9", 125.78, 107.0], ["M9", 125.78, 157.0], ["M9", 125.78, 207.0],
  ["M9", 136.58, 7.0], ["M9", 136.58, 57.0], ["M9", 136.58, 107.0], ["M9", 136.58, 157.0], ["M9", 136.58, 207.0],
  ["M9", 147.38, 7.0], ["M9", 147.38, 57.0], ["M9", 147.38, 107.0], ["M9", 147.38, 157.0], ["M9", 147.38, 207.0],
  ["M9", 158.18, 7.0], ["M9", 158.18, 57.0], ["M9", 158.18, 107.0], ["M9", 158.18, 157.0], ["M9", 158.18, 207.0],
  ["M9", 168.98, 7.0], ["M9", 168.98, 57.0], ["M9", 168.98, 107.0], ["M9", 168.98, 157.0], ["M9", 168.98, 207.0],
  ["M9", 179.78, 7.0], ["M9", 179.78, 57.0], ["M9", 179.78, 107.0], ["M9", 179.78, 157.0], ["M9", 179.78, 207.0],
  ["M9", 190.58, 7.0], ["M9", 190.58, 57.0], ["M9", 190.58, 107.0], ["M9", 190.58, 157.0], ["M9", 190.58, 207.0],
  ["M9", 201.38, 7.0], ["M9", 201.38, 57.0], ["M9", 201.38, 107.0], ["M9", 201.38, 157.0], ["M9", 201.38, 207.0],
  ["M9", 212.18, 7.0], ["M9", 212.18, 57.0], ["M9", 212.18, 107.0], ["M9", 212.18, 157.0], ["M9", 212.18, 207.0],
  ["M9", 222.98, 7.0], ["M9", 222.98, 57.0], ["M9", 222.98, 107.0], ["M9", 222.98, 157.0], ["M9", 222.98, 207.0],
  ["M9", 233.78, 7.0], ["M9", 233.78, 57.0], ["M9", 233.78, 107.0], ["M9", 233.78, 157.0], ["M9", 233.78, 207.0],
  ["M9", 244.58, 7.0], ["M9", 244.58, 57.0], ["M9", 244.58, 107.0], ["M9", 244.58, 157.0], ["M9", 244.58, 207.0],
  ["M9", 255.38, 7.0], ["M9", 255.38, 57.0], ["M9", 255.38, 107.0], ["M9", 255.38, 157.0], ["M9", 255.38, 207.0],
  ["M9", 266.18, 7.0], ["M9", 266.18, 57.0], ["M9", 266.18, 107.0], ["M9", 266.18, 157.0], ["M9", 266.18, 207.0],
  ["M9", 276.98, 7.0], ["M9", 276.98, 57.0], ["M9", 276.98, 107.0], ["M9", 276.98, 157.0], ["M9", 276.98, 207.0],
  ["M9", 287.78, 7.0], ["M9", 287.78, 57.0], ["M9", 287.78, 107.0], ["M9", 287.78, 157.0], ["M9", 287.78, 207.0],
  ["M9", 298.58, 7.0], ["M9", 298.58, 57.0], ["M9", 298.58, 107.0], ["M9", 298.58, 157.0], ["M9", 298.58, 207.0],
  ["M9", 309.38, 7.0], ["M9", 309.38, 57.0], ["M9", 309.38, 107.0], ["M9", 309.38, 157.0], ["M9", 309.38, 207.0],
  ["M9", 320.18, 7.0], ["M9", 320.18, 57.0], ["M9", 320.18, 107.0], ["M9", 320.18, 157.0], ["M9", 320.18, 207.0],
  ["M9", 330.98, 7.0], ["M9", 330.98, 57.0], ["M9", 330.98, 107.0], ["M9", 330.98, 157.0], ["M9", 330.98, 207.0],
  ["M9", 341.78, 7.0], ["M9", 341.78, 57.0], ["M9", 341.78, 107.0], ["M9", 341.78, 157.0], ["M9", 341.78, 207.0],
  ["M9", 352.58, 7.0], ["M9", 352.58, 57.0], ["M9", 352.58, 107.0], ["M9", 352.58, 157.0], ["M9", 352.58, 207.0],
  ["M9", 363.38, 7.0], ["M9", 363.38, 57.0], ["M9", 363.38, 107.0], ["M9", 363.38, 157.0], ["M9", 363.38, 207.0],
  ["M9", 374.18, 7.0], ["M9", 374.18, 57.0], ["M9", 374.18, 107.0], ["M9", 374.18, 157.0], ["M9", 374.18, 207.0],
  ["M9", 384.98, 7.0], ["M9", 384.98, 57.0], ["M9", 384.98, 107.0], ["M9", 384.98, 157.0], ["M9", 384.98, 207.0],
  ["M9", 395.78, 7.0], ["M9", 395.78, 57.0], ["M9", 395.78, 107.0], ["M9", 395.78, 157.0], ["M9", 395.78, 207.0],
  ["M9", 406.58, 7.0], ["M9", 406.58, 57.0], ["M9", 406.58, 107.0], ["M9", 406.58, 157.0], ["M9", 406.58, 207.0],
  ["M9", 417.38, 7.0], ["M9", 417.38, 57.0], ["M9", 417.38, 107.0], ["M9", 417.38, 157.0], ["M9", 417.38, 207.0],
  ["M9", 428.18, 7.0], ["M9", 428.18, 57.0], ["M9", 428.18, 107.0], ["M9", 428.18, 157.0], ["M9", 428.18, 207.0],
  ["M9", 438.98, 7.0], ["M9", 438.98, 57.0], ["M9", 438.98, 107.0], ["M9", 438.98, 157.0], ["M9", 438.98, 207.0],
  ["M9", 449.78, 7.0], ["M9", 449.78, 57.0], ["M9", 449.78, 107.0], ["M9", 449.78, 157.0], ["M9", 449.78, 207.0],
  ["M9", 460.58, 7.0], ["M9", 460.58, 57.0], ["M9", 460.58, 107.0], ["M9", 460.58, 157.0], ["M9", 460.58, 207.0],
  ["M9", 471.38, 7.0], ["M9", 471.38, 57.0], ["M9", 471.38, 107.0], ["M9", 471.38, 157.0], ["M9", 471.38, 207.0],
  ["M9", 482.18, 7.0], ["M9", 482.18, 57.0], ["M9", 482.18, 107.0], ["M9", 482.18, 157.0], ["M9", 482.18, 207.0],
  ["M9", 492.98, 7.0], ["M9", 492.98, 57.0], ["M9", 492.98, 107.0], ["M9", 492.98, 157.0], ["M9", 492.98, 207.0],
  ["M9", 503.78, 7.0], ["M9", 503.78, 57.0], ["M9", 503.78, 107.0], ["M9", 503.78, 157.0], ["M9", 503.78, 207.0],
  ["M9", 514.58, 7.0], ["M9", 514.58, 57.0], ["M9", 514.58, 107.0], ["M9", 514.58, 157.0], ["M9", 514.58, 207.0],
  ["M9", 525.38, 7.0], ["M9", 525.38, 57.0], ["M9", 525.38, 107.0], ["M9", 525.38, 157.0], ["M9", 525.38, 207.0],
  ["M9", 536.18, 7.0], ["M9", 536.18, 57.0], ["M9", 536.18, 107.0], ["M9", 536.18, 157.0], ["M9", 536.18, 207.0],
  ["M9", 546.98, 7.0], ["M9", 546.98, 57.0], ["M9", 546.98, 107.0], ["M9", 546.98, 157.0], ["M9", 546.98, 207.0],
  ["M9", 557.78, 7.0], ["M9", 557.78, 57.0], ["M9", 557.78, 107.0], ["M9", 557.78, 157.0], ["M9", 557.78, 207.0],
  ["M9", 568.58, 7.0], ["M9", 568.58, 57.0], ["M9", 568.58, 107.0], ["M9", 568.58, 157.0], ["M9", 568.58, 207.0],
  ["M9", 579.38, 7.0], ["M9", 579.38, 57.0], ["M9", 579.38, 107.0], ["M9", 579.38, 157.0], ["M9", 579.38, 207.0],
  ["M9", 590.18, 7.0], ["M9", 590.18, 57.0], ["M9", 590.18, 107.0], ["M9", 590.18, 157.0], ["M9", 590.18, 207.0],
  ["M9", 600.98, 7.0], ["M9", 600.98, 57.0], ["M9", 600.98, 107.0], ["M9", 600.98, 157.0], ["M9", 600.98, 207.0],
  ["M9", 611.78, 7.0], ["M9", 611.78, 57.0], ["M9", 611.78, 107.0], ["M9", 611.78, 157.0], ["M9", 611.78, 207.0],
  ["M9", 622.58, 7.0], ["M9", 622.58, 57.0], ["M9", 622.58, 107.0], ["M9", 622.58, 157.0], ["M9", 622.58, 207.0],
  ["M9", 633.38, 7.0], ["M9", 633.38, 57.0], ["M9", 633.38, 107.0], ["M9", 633.38, 157.0], ["M9", 633.38, 207.0],
]
sources.VSS = [
  ["M9", 3.78, 7.0], ["M9", 3.78, 57.0], ["M9", 3.78, 107.0], ["M9", 3.78, 157.0], ["M9", 3.78, 207.0],
  ["M9", 14.58, 7.0], ["M9", 14.58, 57.0], ["M9", 14.58, 107.0], ["M9", 14.58, 157.0], ["M9", 14.58, 207.0],
  ["M9", 25.38, 7.0], ["M9", 25.38, 57.0], ["M9", 25.38, 107.0], ["M9", 25.38, 157.0], ["M9", 25.38, 207.0],
  ["M9", 36.18, 7.0], ["M9", 36.18, 57.0], ["M9", 36.18, 107.0], ["M9", 36.18, 157.0], ["M9", 36.18, 207.0],
  ["M9", 46.98, 7.0], ["M9", 46.98, 57.0], ["M9", 46.98, 107.0], ["M9", 46.98, 157.0], ["M9", 46.98, 207.0],
  ["M9", 57.78, 7.0], ["M9", 57.78, 57.0], ["M9", 57.78, 107.0], ["M9", 57.78, 157.0], ["M9", 57.78, 207.0],
  ["M9", 68.58, 7.0], ["M9", 68.58, 57.0], ["M9", 68.58, 107.0], ["M9", 68.58, 157.0], ["M9", 68.58, 207.0],
  ["M9", 79.38, 7.0], ["M9", 79.38, 57.0], ["M9", 79.38, 107.0], ["M9", 79.38, 157.0], ["M9", 79.38, 207.0],
  ["M9", 90.18, 7.0], ["M9", 90.18, 57.0], ["M9", 90.18, 107.0], ["M9", 90.18, 157.0], ["M9", 90.18, 207.0],
  ["M9", 100.98, 7.0], ["M9", 100.98, 57.0], ["M9", 100.98, 107.0], ["M9", 100.98, 157.0], ["M9", 100.98, 207.0],
  ["M9", 111.78, 7.0], ["M9", 111.78, 57.0], ["M9", 111.78, 107.0], ["M9", 111.78, 157.0], ["M9", 111.78, 207.0],
  ["M9", 122.58, 7.0], ["M9", 122.58, 57.0], ["M9", 122.58, 107.0], ["M9", 122.58, 157.0], ["M9", 122.58, 207.0],
  ["M9", 133.38, 7.0], ["M9", 133.38, 57.0], ["M9", 133.38, 107.0], ["M9", 133.38, 157.0], ["M9", 133.38, 207.0],
  ["M9", 144.18, 7.0], ["M9", 144.18, 57.0], ["M9", 144.18, 107.0], ["M9", 144.18, 157.0], ["M9", 144.18, 207.0],
  ["M9", 154.98, 7.0], ["M9", 154.98, 57.0], ["M9", 154.98, 107.0], ["M9", 154.98, 157.0], ["M9", 154.98, 207.0],
  ["M9", 165.78, 7.0], ["M9", 165.78, 57.0], ["M9", 165.78, 107.0], ["M9", 165.78, 157.0], ["M9", 165.78, 207.0],
  ["M9", 176.58, 7.0], ["M9", 176.58, 57.0], ["M9", 176.58, 107.0], ["M9", 176.58, 157.0], ["M9", 176.58, 207.0],
  ["M9", 187.38, 7.0], ["M9", 187.38, 57.0], ["M9", 187.38, 107.0], ["M9", 187.38, 157.0], ["M9", 187.38, 207.0],
  ["M9", 198.18, 7.0], ["M9", 198.18, 57.0], ["M9", 198.18, 107.0], ["M9", 198.18, 157.0], ["M9", 198.18, 207.0],
  ["M9", 208.98, 7.0], ["M9", 208.98, 57.0], ["M9", 208.98, 107.0], ["M9", 208.98, 157.0], ["M9", 208.98, 207.0],
  ["M9", 219.78, 7.0], ["M9", 219.78, 57.0], ["M9", 219.78, 107.0], ["M9", 219.78, 157.0], ["M9", 219.78, 207.0],
  ["M9", 230.58, 7.0], ["M9", 230.58, 57.0], ["M9", 230.58, 107.0], ["M9", 230.58, 157.0], ["M9", 230.58, 207.0],
  ["M9", 241.38, 7.0], ["M9", 241.38, 57.0], ["M9", 241.38, 107.0], ["M9", 241.38, 157.0], ["M9", 241.38, 207.0],
  ["M9", 252.18, 7.0], ["M9", 252.18, 57.0], ["M9", 252.18, 107.0], ["M9", 252.18, 157.0], ["M9", 252.18, 207.0],
  ["M9", 262.98, 7.0], ["M9", 262.98, 57.0], ["M9", 262.98, 107.0], ["M9", 262.98, 157.0], ["M9", 262.98, 207.0],
  ["M9", 273.78, 7.0], ["M9", 273.78, 57.0], ["M9", 273.78, 107.0], ["M9", 273.78, 157.0], ["M9", 273.78, 207.0],
  ["M9", 284.58, 7.0], ["M9", 284.58, 57.0], ["M9", 284.58, 107.0], ["M9", 284.58, 157.0], ["M9", 284.58, 207.0],
  ["M9", 295.38, 7.0], ["M9", 295.38, 57.0], ["M9", 295.38, 107.0], ["M9", 295.38, 157.0], ["M9", 295.38, 207.0],
  ["M9", 306.18, 7.0], ["M9", 306.18, 57.0], ["M9", 306.18, 107.0], ["M9", 306.18, 157.0], ["M9", 306.18, 207.0],
  ["M9", 316.98, 7.0], ["M9", 316.98, 57.0], ["M9", 316.98, 107.0], ["M9", 316.98, 157.0], ["M9", 316.98, 207.0],
  ["M9", 327.78, 7.0], ["M9", 327.78, 57.0], ["M9", 327.78, 107.0], ["M9", 327.78, 157.0], ["M9", 327.78, 207.0],
  ["M9", 338.58, 7.0], ["M9", 338.58, 57.0], ["M9", 338.58, 107.0], ["M9", 338.58, 157.0], ["M9", 338.58, 207.0],
  ["M9", 349.38, 7.0], ["M9", 349.38, 57.0], ["M9", 349.38, 107.0], ["M9", 349.38, 157.0], ["M9", 349.38, 207.0],
  ["M9", 360.18, 7.0], ["M9", 360.18, 57.0], ["M9", 360.18, 107.0], ["M9", 360.18, 157.0], ["M9", 360.18, 207.0],
  ["M9", 370.98, 7.0], ["M9", 370.98, 57.0], ["M9", 370.98, 107.0], ["M9", 370.98, 157.0], ["M9", 370.98, 207.0],
  ["M9", 381.78, 7.0], ["M9", 381.78, 57.0], ["M9", 381.78, 107.0], ["M9", 381.78, 157.0], ["M9", 381.78, 207.0],
  ["M9", 392.58, 7.0], ["M9", 392.58, 57.0], ["M9", 392.58, 107.0], ["M9", 392.58, 157.0], ["M9", 392.58, 207.0],
  ["M9", 403.38, 7.0], ["M9", 403.38, 57.0], ["M9", 403.38, 107.0], ["M9", 403.38, 157.0], ["M9", 403.38, 207.0],
  ["M9", 414.18, 7.0], ["M9", 414.18, 57.0], ["M9", 414.18, 107.0], ["M9", 414.18, 157.0], ["M9", 414.18, 207.0],
  ["M9", 424.98, 7.0], ["M9", 424.98, 57.0], ["M9", 424.98, 107.0], ["M9", 424.98, 157.0], ["M9", 424.98, 207.0],
  ["M9", 435.78, 7.0], ["M9", 435.78, 57.0], ["M9", 435.78, 107.0], ["M9", 435.78, 157.0], ["M9", 435.78, 207.0],
  ["M9", 446.58, 7.0], ["M9", 446.58, 57.0], ["M9", 446.58, 107.0], ["M9", 446.58, 157.0], ["M9", 446.58, 207.0],
  ["M9", 457.38, 7.0], ["M9", 457.38, 57.0], ["M9", 457.38, 107.0], ["M9", 457.38, 157.0], ["M9", 457.38, 207.0],
  ["M9", 468.18, 7.0], ["M9", 468.18, 57.0], ["M9", 468.18, 107.0], ["M9", 468.18, 157.0], ["M9", 468.18, 207.0],
  ["M9", 478.98, 7.0], ["M9", 478.98, 57.0], ["M9", 478.98, 107.0], ["M9", 478.98, 157.0], ["M9", 478.98, 207.0],
  ["M9", 489.78, 7.0], ["M9", 489.78, 57.0], ["M9", 489.78, 107.0], ["M9", 489.78, 157.0], ["M9", 489.78, 207.0],
  ["M9", 500.58, 7.0], ["M9", 500.58, 57.0], ["M9", 500.58, 107.0], ["M9", 500.58, 157.0], ["M9", 500.58, 207.0],
  ["M9", 511.38, 7.0], ["M9", 511.38, 57.0], ["M9", 511.38, 107.0], ["M9", 511.38, 157.0], ["M9", 511.38, 207.0],
  ["M9", 522.18, 7.0], ["M9", 522.18, 57.0], ["M9", 522.18, 107.0], ["M9", 522.18, 157.0], ["M9", 522.18, 207.0],
  ["M9", 532.98, 7.0], ["M9", 532.98, 57.0], ["M9", 532.98, 107.0], ["M9", 532.98, 157.0], ["M9", 532.98, 207.0],
  ["M9", 543.78, 7.0], ["M9", 543.78, 57.0], ["M9", 543.78, 107.0], ["M9", 543.78, 157.0], ["M9", 543.78, 207.0],
  ["M9", 554.58, 7.0], ["M9", 554.58, 57.0], ["M9", 554.58, 107.0], ["M9", 554.58, 157.0], ["M9", 554.58, 207.0],
  ["M9", 565.38, 7.0], ["M9", 565.38, 57.0], ["M9", 565.38, 107.0], ["M9", 565.38, 157.0], ["M9", 565.38, 207.0],
  ["M9", 576.18, 7.0], ["M9", 576.18, 57.0], ["M9", 576.18, 107.0], ["M9", 576.18, 157.0], ["M9", 576.18, 207.0],
  ["M9", 586.98, 7.0], ["M9", 586.98, 57.0], ["M9", 586.98, 107.0], ["M9", 586.98, 157.0], ["M9", 586.98, 207.0],
  ["M9", 597.78, 7.0], ["M9", 597.78, 57.0], ["M9", 597.78, 107.0], ["M9", 597.78, 157.0], ["M9", 597.78, 207.0],
  ["M9", 608.58, 7.0], ["M9", 608.58, 57.0], ["M9", 608.58, 107.0], ["M9", 608.58, 157.0], ["M9", 608.58, 207.0],
  ["M9", 619.38, 7.0], ["M9", 619.38, 57.0], ["M9", 619.38, 107.0], ["M9", 619.38, 157.0], ["M9", 619.38, 207.0],
  ["M9", 630.18, 7.0], ["M9", 630.18, 57.0], ["M9", 630.18, 107.0], ["M9", 630.18, 157.0], ["M9", 630.18, 207.0],
]
