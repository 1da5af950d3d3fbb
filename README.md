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

**Release 1.2** is the layout of commit 225ab58, from which every figure in
this file comes (record in
[runs/2026-12-25-area-power.rst](runs/2026-12-25-area-power.rst)).
One `make signoff SIGNOFF_FLAGS=--record` on a clean checkout with an empty
build folder gives SIGNOFF PASS for `lra_tile` (28 checks) and for
`lra_unit` (30 checks), and every one of the project's own checks
passes, flat timing across the hierarchy included. The release runs
(`signoff run --release` on that build) give SIGNOFF PASS for `lra_tile`
(29 checks) and for `lra_unit` (31 checks).
Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts.
One target of release 1.2 is not met and stands on the pending list
([signoff/pending](signoff/pending)): standard-cell power at full load is
94.40 mW against the 92 mW aimed at (Known limitations).

Against release 1.1 (commit d61eadf, figures kept in
[runs/2026-12-25-stream-outputs.rst](runs/2026-12-25-stream-outputs.rst)),
the flat design has 230,758 placed cells instead of 262,012. The layout
tool's own crosstalk cures, which no limit asks for, are turned off, which
takes the top's repair buffers from 18,443 to 8,972. The tile's scan
chains follow its clock leaves and its input hold budgets come from the
top's flat launch, which takes its hold buffers from 4,059 to 1,483. The
flow's constraints are sign-off's plus stated margins, so that its final
report is clean, the route and finish scripts are shared by both levels,
and the route stage sets the stream registers' delay cells on the
extracted wires. Standard-cell power at full load went from 99.18 mW to
94.40 mW. The hand-off views are built by `make handoff` (below), and
the integration notes in [doc/integration.rst](doc/integration.rst) say how
to take them into a chip.

**RTL freeze** is declared at commit bb78cd3. Later RTL changes need a
reason from a report, a review or a failing test. None was made since.

| Level | Die | Core | Utilization |
| --- | --- | --- | --- |
| `lra_tile` | 119.34 × 59.67 um, 7,121.0 um² | 117.18 × 57.51 um, 6,739.0 um² | 65.9% (cells over the core, routed) |
| `lra_unit` | 638.82 × 214.38 um, 136,950.2 um² | 636.66 × 212.22 um, 135,112.0 um² | 55.6% (cells, SRAMs and tiles over the core, routed) |

## Targets and results

Every figure is from `make signoff` on a clean checkout of commit 225ab58
(the whole sign-off of each level and the project's checks on the final
netlists), unless the row names another run. SRAM timing, power and drop
rest on the typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all 12 unit and 11 tile runs pass | `make test` |
| Broadcast latency and same-entry updates (architecture) | 5 cycles to all eight tiles; no stall | assertions hold in every run | `make check-assertions` |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +69.4 ps, top +53.3 ps | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,718 ps, top +441.1 ps | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +13.8 ps, top +10.7 ps | whole sign-off of each level |
| Flat setup across the hierarchy, func and shift | ≥ 0 | +11.4 ps and +441.3 ps at SS | `make check-flat-timing` |
| Flat hold across the hierarchy, func and shift | ≥ 0 | +8.2 ps and +11.0 ps at FF; results +18.0 ps, `res_valid` +8.2 ps | `make check-flat-timing`, `make stream-table` |
| Clock insertion from core_clk, flat | ≤ 595 ps | 405.1 ps at SS | `make check-clock-flat` |
| Clock skew, flat | ≤ 100 ps | 68.9 ps at SS | `make check-clock-flat` |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ 0 | +17.0 ps and +59.5 ps at SS | `make check-clock-flat`, `make stream-table` |
| Port budgets 500 / 555 ps and ring 4 ns, against the mean register arrival | ≥ 0 | met; port registers within 44.7 ps of the mean | whole sign-off of `lra_unit` |
| SLVT share | ≤ 25% | 0% of 230,758 cells | `make check-slvt-unit CHECK_STAGE=final` |
| Standard-cell power at TT, full load (release 1.2) | ≤ 92 mW | **94.40 mW, not met** (99.18 in release 1.1; pending) | `make power-reports` |
| Idle standard-cell power against full load, TT | ≤ 15% | 13.0% (12.31 against 94.40 mW of standard cells) | `make check-idle-power`, `make power-reports` |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.25%, top 1.44% VDD and 1.25% VSS | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Power at TT, workload | none | tile 6.19 mW, top 131.3 mW with the tiles (sign-off); 124.40 mW full load and 42.31 mW idle with the SRAMs at 3 mW each (power reports) | whole sign-off, `make power-reports` |
| Placed cells, flat (release 1.2) | ≤ 237,000 (about 206,000 planned) | 230,758 (8 × 23,938 + 39,254) | `make census-tile`, `make census-unit` |
| Top repair buffers (release 1.2) | ≤ 10,000 | 8,972 (18,443 in release 1.1) | `make census-unit` |
| Tile hold buffers (release 1.2) | ≤ 2,000 | 1,483 (4,059 in release 1.1) | `make census-tile` |
| Tile cells | about 24,000 | 20,699 synthesized, 23,938 placed | tile sign-off |
| Top cells of its own | about 14,000 | 26,220 synthesized, 39,254 placed | top sign-off |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.6% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 100% and 95%, top 93.3% and 95% | sign-off mutants, default draw |
| Scan shift through every chain | every chain | 4 tile chains, 9 top chains of 84 to 8,117 flops | `make check-scan-unit CHECK_STAGE=final` |
| No control output unknown after reset | four-state | pass on RTL and final netlists | `make check-reset-*` |

The flat design has 230,758 placed cells against the estimate of about
206,000. The tile holds 32 lanes, the most the requirements accept, in
20,699 synthesized cells, and adds 1,483 hold buffers, mostly on its inputs
and on register-to-register paths through one inverter. The top's own
logic is larger than planned because of the 2,048-bit u store and the
per-kind fill holding registers, and it carries 8,972 repair buffers on the
nets that cross a tile row or an arm of the 637-um die, about 100 um apart
on the longest buses (cell census in the physical design document). The
flow's own final report of each level is clean: tile setup +57.9 ps and
hold +15.1 ps, top setup +11.0 ps and hold +11.0 ps.

## Known limitations

- Standard-cell power at full load is 94.40 mW, over the 92 mW that release
  1.2 aimed at. More than half of it is drawn by the clock tree and the
  registers (52.2 of 94.4 mW). Power recovery by sizing left it within
  0.2 mW and broke the top's hold, so a further cut needs clock gates on
  the top's 7,303 ungated registers or on more of the tiles' registers, a
  synthesis or RTL change that this release does not make (pending list).
- The top's static drop on VDD rose from 1.32% to 1.44% (limit 2%). Its
  worst point moved from the scale SRAM to a clock buffer in the column,
  and the cause was not analysed further.
- Flat hold at `res_valid` is +8.2 ps, below the 15 ps aimed at. Its worst
  path is the port-to-port path from `core_rst_n` through the handshake
  gate, which the stream branch does not move. The results hold by
  +18.0 ps.
- The route stage's aims for the stream outputs (12 ps of hold and 18 ps
  of S3 by the flow's constraints) come from the first routed layouts of
  release 1.2, where flat hold read about 5 ps over the flow's figure and
  S3 lost 7 to 8 ps after the count was set. A different floorplan may
  need them set again.
- The flow's margins stand for a flat reference 26 to 30 ps after the top's
  mean at SS and 19 to 25 ps at FF. At the reset synchronizers the flow
  times `core_rst_n` hold 25 ps more optimistically than sign-off
  (integration notes).
- The tile's input hold budgets come from the release 1.1 top. A top that
  launches earlier at the tile pins must add its own hold delay.
- Keeping the long nets to M6 and M7, or M4 to M7, failed in detailed
  routing (run record), so the router chooses the layers.
- The top's mutant draws leave survivors that no run at the ports can see;
  they are listed with their reasons in the test plan.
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
