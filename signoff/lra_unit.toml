include = "signoff/lra_unit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lra_unit/synth.v"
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
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains, so the resets reach them alone in shift too"

[power]
workload = "test=workload,case=workload"
