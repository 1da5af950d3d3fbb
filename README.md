# Barreleye-LRA

Barreleye-LRA is the fused quantized-base and low-rank-adapter matrix unit of
an on-device language-model SoC. It computes y = dequant(W)·x + B·(A·x) for
eight tokens at a time, with FP4 E2M1 weights and FP8 E4M3 activations in
32-element blocks with E8M0 scales, a rank-16 BF16 adapter, and BF16
results. It is built in ASAP7 for 900 MHz (1.111 ns at SS, 0.63 V, 100 C)
as two levels: the top partition `lra_unit`, with ten SRAM macros, and the
tile `lra_tile`, hardened once and placed eight times. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the floorplan, power grid and
clock plan are in [doc/physical.rst](doc/physical.rst).

![lra_unit routed](doc/lra_unit_routed.png)

The routed top partition: eight tiles in two rows of four around the spine,
the activation and weight macros in the north band of the central column,
and the result, adapter and scale macros in the south band, with the fill,
result and clock pins on the south edge and the ring on the west edge. The
picture is drawn from the routed DEF by `flow/picture.tcl`.

## Status

**Release 1.3** is the layout of commit 45145c4, from which every figure in
this file comes (record in
[runs/2026-12-26-clock-gates.rst](runs/2026-12-26-clock-gates.rst)).
One `make signoff SIGNOFF_FLAGS=--record` on a clean checkout with an empty
build folder gives SIGNOFF PASS for `lra_tile` (28 checks) and for
`lra_unit` (30 checks), and every one of the project's own checks
passes, flat timing across the hierarchy included. The release runs
(`signoff run --release` on that build) give SIGNOFF PASS for `lra_tile`
(29 checks) and for `lra_unit` (31 checks).
Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts.
The pending list ([signoff/pending](signoff/pending)) is empty.

Release 1.3 gives the top's own registers clock gates: 28 gates through
`lra_clock_gate` put 6,193 of its 7,303 registers behind an enable (the
specification's clocks, resets and test). Standard-cell power at TT falls
from 94.40 to 89.19 mW at full load and from 12.31 to 3.12 mW idle (3.5% of
full load). Only the top's RTL changed; the tile keeps its RTL, layout and
sign-off. The top's clock tree is now built in two steps, the tiles'
branches first and the top's registers on a tree of their own, which the
trunk balance brings to the tiles, and the power grid adds M5 straps at
the row ends beside the SRAMs, which takes the top's static drop from
1.44% to 1.24%. Release 1.2's figures (commit 225ab58) are kept in
[runs/2026-12-25-area-power.rst](runs/2026-12-25-area-power.rst).

**RTL freeze** was declared at commit bb78cd3 and again at commit
a048665, which ends the RTL work of release 1.3: the clock gates of the
top, with release 1.2's power reports as their reason. The top's RTL is
proved equal to release 1.2's register by register, but for the 800 data
registers of the spine arms, which now hold between jobs
(`make equivalence-release-unit`).

| Level | Die | Core | Utilization |
| --- | --- | --- | --- |
| `lra_tile` | 119.34 × 59.67 um, 7,121.0 um² | 117.18 × 57.51 um, 6,739.0 um² | 65.9% (cells over the core, routed) |
| `lra_unit` | 638.82 × 214.38 um, 136,950.2 um² | 636.66 × 212.22 um, 135,112.0 um² | 56.0% (cells, SRAMs and tiles over the core, routed) |

## Targets and results

Every figure is from `make signoff` on a clean checkout of commit 45145c4
(the whole sign-off of each level and the project's checks on the final
netlists), unless the row names another run. SRAM timing, power and drop
rest on the typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all 12 unit and 11 tile runs pass | `make test` |
| Broadcast latency, same-entry updates and the local gates' reset (architecture) | 5 cycles to all eight tiles; no stall; no load without its condition | assertions hold in every run | `make check-assertions` |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +69.4 ps, top +74.1 ps | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,718 ps, top +456.3 ps | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +13.8 ps, top +11.6 ps (reset removal at the core reset synchronizer +0.2 ps) | whole sign-off of each level |
| Flat setup across the hierarchy, func and shift | ≥ 0 | +21.3 ps and +450.8 ps at SS | `make check-flat-timing` |
| Flat hold across the hierarchy, func and shift | ≥ 0 | +9.0 ps and +9.3 ps at FF; results +9.8 ps (aim 15), `res_valid` +9.0 ps | `make check-flat-timing`, `make stream-table` |
| Clock insertion from core_clk, flat | ≤ 595 ps | 417.5 ps at SS | `make check-clock-flat` |
| Clock skew, flat | ≤ 100 ps | 97.1 ps at SS, 79.6 at TT, 69.1 at FF | `make check-clock-flat` |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ 0 | +25.3 ps and +60.0 ps at SS | `make check-clock-flat`, `make stream-table` |
| Port budgets 500 / 555 ps and ring 4 ns, against the mean register arrival | ≥ 0 | met; port registers within 46.4 ps of the mean | whole sign-off of `lra_unit` |
| SLVT share | ≤ 25% | 0% of 236,109 cells | `make check-slvt-unit CHECK_STAGE=final` |
| Standard-cell power at TT, full load | ≤ 92 mW | 89.19 mW (94.40 in release 1.2) | `make power-reports` |
| Standard-cell power at TT, idle | ≤ 5.0 mW | 3.12 mW (12.31 in release 1.2) | `make power-reports` |
| Idle standard-cell power against full load, TT | ≤ 15% | 3.5% | `make check-idle-power`, `make power-reports` |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.25%, top 1.24% VDD and 1.20% VSS | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Power at TT, workload | none | tile 6.19 mW, top 125.8 mW with the tiles (sign-off); 119.19 mW full load and 33.12 mW idle with the SRAMs at 3 mW each (power reports) | whole sign-off, `make power-reports` |
| Placed cells, flat | ≤ 237,000 (about 206,000 planned) | 236,109 (8 × 23,938 + 44,605) | `make census-tile`, `make census-unit` |
| Top repair buffers | ≤ 10,000 | 8,181 | `make census-unit` |
| Tile hold buffers | ≤ 2,000 | 1,483 | `make census-tile` |
| Tile cells | about 24,000 | 20,699 synthesized, 23,938 placed | tile sign-off |
| Top cells of its own | about 14,000 | 27,045 synthesized, 44,605 placed | top sign-off |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 100% and 95%, top 93.3% and 95% | sign-off mutants, default draw |
| Scan shift through every chain | every chain | 4 tile chains, 9 top chains of 84 to 8,116 flops | `make check-scan-unit CHECK_STAGE=final` |
| No control output unknown after reset | four-state | pass on RTL and final netlists | `make check-reset-*` |

The flat design has 236,109 placed cells against the estimate of about
206,000. The tile holds 32 lanes, the most the requirements accept, in
20,699 synthesized cells, and adds 1,483 hold buffers, mostly on its inputs
and on register-to-register paths through one inverter. The top's own
logic is larger than planned because of the 2,048-bit u store and the
per-kind fill holding registers. It carries 8,181 repair buffers on the
nets that cross a tile row or an arm of the 637-um die, and 8,310 hold
buffers (3,063 in release 1.2), most of them between registers behind
different gates of the top and on scan hops between them, whose branches
lie up to 40 ps apart (cell census in the physical design document). The
flow's own final report of each level is clean: tile setup +57.9 ps and
hold +15.1 ps, top setup +16.3 ps and hold +11.6 ps.

## Known limitations

- The removal check of `core_rst_n` at the first stage of the core reset
  synchronizer passes sign-off by 0.2 ps at FF (0.3 ps at TT). The flow
  times `core_rst_n` 25 ps later, an offset set for its port-to-port path
  to the handshake outputs, so its repair does not see the synchronizer's
  margin. The next layout should time the synchronizers without that
  offset.
- Flat hold at the results is +9.8 ps and at `res_valid` +9.0 ps, below
  the 15 ps aimed at (+18.0 and +8.2 ps in release 1.2). Flat timing's
  reference now comes 41.9 ps after the top's own mean at SS and 34.8 ps at
  FF, and the flow's offsets of 30 and 25 ps were kept from release 1.2,
  so the route stage's count of stream delay cells leaves less hold flat
  than it sees. S3 rose from +17.0 to +25.3 ps.
- Flat clock skew is 97.1 ps at SS against the limit of 100 ps. The
  top's registers lead the tiles' by the trunk balance's 55 ps, which S3
  needs, and the tiles' latest branch sets the rest.
- The top carries 8,310 hold buffers (3,063 in release 1.2), most of them
  between registers behind different clock gates, and the flat design
  has 236,109 placed cells, 891 under the 237,000 aimed at.
- The spine arms' job gates stand beside their registers, not in the root
  row that the plan gave them, because there they made the tiles' latest
  clock pin 39 ps later (run record).
- The top's static drop is now worst at `u_asc_ram` (1.24% VDD), which
  is crossed by four M6 straps a net; its cause was not analysed further.
- The route stage's aims for the stream outputs (12 ps of hold and 18 ps
  of S3 by the flow's constraints) come from the first routed layouts of
  release 1.2. A different floorplan may need them set again.
- The tile's input hold budgets come from the release 1.1 top. A top that
  launches earlier at the tile pins must add its own hold delay.
- Keeping the long nets to M6 and M7, or M4 to M7, failed in detailed
  routing (run record of release 1.2), so the router chooses the layers.
- The top's mutant draws leave survivors that no run at the ports can see;
  they are listed with their reasons in the test plan. The fault of design
  review R15 (a stretched reset on a local gate) is caught by the bound
  assertions, not by the sign-off bench.
- `lra_unit` does not support tiles built with fewer than 32 lanes.
- The SRAMs are fakeram macros with typical-only views and no layout.

## Build and test

The test command is `make test`. It runs the reference model's self-checks,
the benches with the bound assertions (`make check-assertions`),
`signoff lock`, and the sign-off checks `lock,design,bench` on both levels.
CI (`.ci/run`) adds line and branch coverage and the mutants of both
levels, the four-state reset check, the tile's flow through placement with
the floorplan and scan check and the equivalence proof,
`signoff run --early` on both levels, and the top's floorplan and power
grid on the placed tile's abstract with the floorplan check.

| Command | What it does |
| --- | --- |
| `make cases` | regenerates the test vectors under `tests/cases/` from the model |
| `make lint` | lints both levels |
| `make place-tile`, `make place-unit` | synthesis, floorplan, power grid, scan and placement |
| `make finish-tile` | the tile's clock tree, routing, fill and GDS |
| `make views-tile` | the tile's LEF and SS, TT and FF Liberty for the top |
| `make handoff` | the hand-off views of both levels, below |
| `make checks` | four-state reset, scan shift, SLVT share, flat timing, flat clock and idle power checks |
| `make power-reports` | idle and full-load power of both levels at TT, by level, group and supply, in `build/power` |
| `make signoff` | both levels from a clean checkout to GDS, their whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`), the checks and the power reports |
| `make census-tile`, `make census-unit` | placed cells by class and repair buffers by net group (`CENSUS_STAGE`) |
| `make register-groups` | each register group of the top: share of full-load cycles loading, register and clock power at full load and idle |
| `make equivalence-release-unit` | the top's RTL against release 1.2's, register by register (needs the history) |
| `make check-sram-clock-fault` | the clock-tree stage's stop for an SRAM clock behind a gate, seen on its database |

Results go to `build/`, which may be a link to a cache folder. Each stage
runs again only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views of both levels from their final layouts into
`build/handoff/lra_tile` and `build/handoff/lra_unit` (`HANDOFF=DIR` writes
them elsewhere), and builds the layouts first where they are missing. Each
file name begins with its level (`LEVEL` below). The last two columns name
the target that makes each view, which `make handoff` copies where it is
another. The integration notes (Hand-off views) say how each view is made.

| View | File | `lra_tile` | `lra_unit` |
| --- | --- | --- | --- |
| GDS, the top's with the eight tiles merged | `LEVEL.gds` | `finish-tile` | `finish-unit` |
| LEF abstract with pins, blockages and supply pins | `LEVEL.lef` | `views-tile` | `handoff` |
| Liberty timing model with the clock latency | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | `views-tile` | `handoff` |
| Netlist | `LEVEL.v` | `finish-tile` | `finish-unit` |
| Netlist with supply pins | `LEVEL_pg.v` | `handoff` | `handoff` |
| SPEF, one for every corner | `LEVEL_all_corners.spef` | `finish-tile` | `finish-unit` |
| Stand-alone SDC by mode and corner | `LEVEL_func_SS.sdc` to `LEVEL_shift_FF.sdc` | `handoff` | `handoff` |

## Tools

The project needs the sign-off command `signoff`, OpenROAD (pictures and the
floorplan check), KLayout (GDS merge), Verilator, Python 3 with NumPy, Tcl
with tcllib (the stream table), and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs.
