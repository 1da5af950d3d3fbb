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

The routed top partition of release 1.4: eight tiles in two rows of four around the spine,
the activation and weight macros in the north band of the central column,
and the result, adapter and scale macros in the south band, with the fill,
result and clock pins on the south edge and the ring on the west edge. The
picture is drawn from the routed DEF by `flow/picture.tcl`.

## Status

**Release 1.4** carries one change of the tile's output conversion into the
signed-off layouts of release 1.3 by ECO: a finite result whose biased
exponent after rounding is 255 or more becomes 0x7F7F or 0xFF7F, the
largest finite BF16 value of its sign, in place of an infinity (the
specification's output conversion). The release 1.3 layouts (commit
45145c4) are rebuilt unchanged and held to committed checksums, a scripted
ECO adds 21 cells to the routed tile and a delay cell ahead of the top's
core reset synchronizer, and each ECO level has a sign-off configuration of
its own (`signoff/lra_tile_satfinite.toml`, `signoff/lra_unit_satfinite.toml`)
with the same locked limits and a `[frozen]` table on the base's final DEF.
The RTL, model and case changes are patches in `eco/satfinite/` that the
build applies to copies, so `rtl/`, `model/` and `tests/cases/` stay
release 1.3's. The record is
[runs/2026-12-26-satfinite-eco.rst](runs/2026-12-26-satfinite-eco.rst).

The figures in this file come from commit 5372117, whose layouts are
release 1.4's; the commits after it change only documents and records. One
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of that commit
with an empty build folder (94 min 47 s) rebuilds release 1.3, finds it
equal to the committed checksums and layout digests, runs both ECOs and
gives SIGNOFF PASS for `lra_tile_satfinite` (29 checks) and for
`lra_unit_satfinite` (31 checks), and every one of the project's own checks
passes on the ECO layouts, flat timing across the hierarchy included. The
release runs (`signoff run --release` on that build) give SIGNOFF PASS for
`lra_tile_satfinite` (30 checks) and for `lra_unit_satfinite` (32 checks).

Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts.
The pending list ([signoff/pending](signoff/pending)) is empty.

The ECO's frozen figures (tile): 21 cells added, 0 removed, 0 resized, 0
moved, 43 nets rerouted; the top: 1 cell added, 0 removed, 0 resized, 0
moved, 2 nets rerouted. Every other start cell keeps its place, and the
fill gives way only where a new cell stands. The tile's timing, abstract
and clock insertion are release 1.3's (views within 0.06 ps), and the
delay cell takes the removal margin at the core reset synchronizer from
+0.2 to +32.3 ps at FF, timed with the sign-off constraints.

**Release 1.3** (layout of 45145c4) stays the base and keeps its own
sign-off (`make signoff-base`, `signoff/lra_tile.toml`,
`signoff/lra_unit.toml`). Its figures are in
[runs/2026-12-26-clock-gates.rst](runs/2026-12-26-clock-gates.rst): the
top's own registers behind 28 clock gates, standard-cell power 89.19 mW at
full load and 3.12 mW idle, and the two-step clock tree. Release 1.2's
figures (commit 225ab58) are in
[runs/2026-12-25-area-power.rst](runs/2026-12-25-area-power.rst).

Each earlier release rebuilds from its own commit: release 1.4 from
5372117 and release 1.3 from 45145c4.

**RTL freeze** was declared at commit bb78cd3 and again at commit
a048665, which ends the RTL work of release 1.3. It is declared again at
the release 1.5 source-of-record commit, with the released ECO (release
1.4) as its reason.

| Level | Die | Core | Utilization |
| --- | --- | --- | --- |
| `lra_tile` | 119.34 × 59.67 um, 7,121.0 um² | 117.18 × 57.51 um, 6,739.0 um² | 65.9% (cells over the core, routed) |
| `lra_unit` | 638.82 × 214.38 um, 136,950.2 um² | 636.66 × 212.22 um, 135,112.0 um² | 56.0% (cells, SRAMs and tiles over the core, routed) |

## Targets and results

Every figure is from `make signoff` on a clean checkout of commit 5372117
with an empty build folder (release 1.4: the base rebuilt and held to
release 1.3, both ECOs, the whole sign-off of both ECO configurations and
the project's checks on the ECO layouts), unless the row names another run.
Release 1.3's figures, where they differ, are given in brackets. SRAM
timing, power and drop rest on the typical-only fakeram views and are
estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit_satfinite` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all 12 unit and 12 tile runs pass on the ECO's cases and the changed model (release 1.3: 12 and 11 on its own) | `make test` |
| Overflow gives the largest finite value | 0x7F7F, 0xFF7F; NaN first; *u* still overflows | directed rows pass at both levels; the reversed change fails `tile_overflow` and `extremes` | sign-off bench and faults of the ECO configurations |
| Base identical to release 1.3 | netlists, DEFs and GDS content | 6 of 6 equal; a moved cell is found | `make check-base-identity`, `make check-base-identity-fault` |
| Frozen: tile keeps ports, pins, pin order, outline, clock tree, placement; top also logic | no change but the patch | tile 21 cells added, 0 removed, resized or moved, 43 nets rerouted; top 1 cell added, 2 nets rerouted | frozen check of each ECO sign-off |
| ECO tile's abstract and clock insertion against release 1.3's views | LEF equal; within 1 ps at every corner | LEF equal; 0.06 ps at SS, 0.04 at TT, 0.03 at FF | tile ECO stage |
| Broadcast latency, same-entry updates and the local gates' reset (architecture) | 5 cycles to all eight tiles; no stall; no load without its condition | assertions hold in every run | `make check-assertions` |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +69.3 ps (+69.4), top +74.1 ps | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,718 ps, top +456.3 ps | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +13.8 ps, top +11.6 ps | whole sign-off of each level |
| Removal at the core reset synchronizer (`u_core_rst_sync`) | ≥ 10 ps at FF and TT; recovery ≥ 0 at SS | +32.3 ps at FF (+0.2), +42.3 ps at TT (+0.3); recovery +561.6 ps at SS | whole sign-off of `lra_unit_satfinite` |
| Flat setup across the hierarchy, func and shift | ≥ 0 | +21.6 ps (+21.3) and +450.8 ps at SS | `make satfinite-checks` |
| Flat hold across the hierarchy, func and shift | ≥ 0 | +8.9 ps (+9.0) and +9.3 ps at FF; results +9.7 ps (+9.8, aim 15), `res_valid` +8.9 ps (+9.0) | `make satfinite-checks` |
| Clock insertion from core_clk, flat | ≤ 595 ps | 417.5 ps at SS | `make satfinite-checks` |
| Clock skew, flat | ≤ 100 ps | 97.1 ps at SS, 79.7 at TT (79.6), 69.2 at FF (69.1) | `make satfinite-checks` |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ 0 | +25.3 ps and +60.0 ps at SS | `make satfinite-checks` |
| Port budgets 500 / 555 ps and ring 4 ns, against the mean register arrival | ≥ 0 | met; port registers within 46.4 ps of the mean | whole sign-off of `lra_unit_satfinite` |
| SLVT share | ≤ 25% | 0% of 236,278 cells | `make satfinite-checks` |
| Standard-cell power at TT, full load | ≤ 92 mW | 89.20 mW (89.19; 94.40 in release 1.2) | `make satfinite-checks` (power reports) |
| Standard-cell power at TT, idle | ≤ 5.0 mW | 3.12 mW (12.31 in release 1.2) | `make satfinite-checks` (power reports) |
| Idle standard-cell power against full load, TT | ≤ 15% | 3.5% | `make satfinite-checks` |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.25%, top 1.24% | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Power at TT, workload | none | tile 6.19 mW, top 125.8 mW with the tiles (sign-off); 119.20 mW full load and 33.12 mW idle with the SRAMs at 3 mW each (power reports) | whole sign-off, `make satfinite-checks` |
| Placed cells, flat | ≤ 237,000 (about 206,000 planned) | 236,278 (8 × 23,959 + 44,606; 236,109 in release 1.3) | census in `make satfinite-checks` |
| Top repair buffers | ≤ 10,000 | 8,181 | census |
| Tile hold buffers | ≤ 2,000 | 1,483 | census |
| Tile cells | about 24,000 | 20,707 synthesized from the patched RTL (20,699), 23,959 placed (23,938) | tile sign-off |
| Top cells of its own | about 14,000 | 27,045 synthesized, 44,606 placed (44,605) | top sign-off |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 100% and 95%, top 93.3% and 95% | sign-off mutants, default draw |
| Scan shift through every chain | every chain | 4 tile chains, 9 top chains of 84 to 8,116 flops | `make satfinite-checks` |
| No control output unknown after reset | four-state | pass on the patched RTL and the ECO netlists | `make satfinite-checks` |

The flat design has 236,278 placed cells against the estimate of about
206,000, of which the ECO added 169 (21 in each tile and the top's delay
cell). The tile holds 32 lanes, the most the requirements accept, in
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

- The flow still times `core_rst_n` 25 ps later than sign-off, an offset
  set for its port-to-port path to the handshake outputs, which hid the
  core reset synchronizer's removal margin (+0.2 ps at FF in release 1.3).
  Release 1.4 opens the margin with a delay cell by ECO and keeps the
  offset, so that release 1.3 rebuilds unchanged. The next full layout of
  the top must time the reset synchronizers without it.
- The ECO's final database of each level is the flow's database of release
  1.3 with the changes of the routed patch DEF applied, because a level
  read back from DEF extracts with more via resistance at its pins (3.5 ps
  more clock insertion on the tile) than the database that the router
  wrote. The cause in the extraction was not found.
- At the tile alone the block shifts of batch mode keep the sums below
  about 2^21, so the 254/255 boundary and the saturated sum are reached in
  batch mode only by the unit's `extremes` jobs; the tile's own new run
  (`tile_overflow`) is in single-token mode.
- The identity check's layout XOR of the top was seen to come out empty on
  two equal builds, not seen to catch a difference; the digest's change
  on a moved shape was shown on the tile.
- Flat hold at the results is +9.7 ps and at `res_valid` +8.9 ps in
  release 1.4 (+9.8 and +9.0 ps in release 1.3), below the 15 ps aimed at
  (+18.0 and +8.2 ps in release 1.2). Flat timing's
  reference now comes 41.9 ps after the top's own mean at SS and 34.8 ps at
  FF, and the flow's offsets of 30 and 25 ps were kept from release 1.2,
  so the route stage's count of stream delay cells leaves less hold flat
  than it sees. S3 rose from +17.0 to +25.3 ps.
- Flat clock skew is 97.1 ps at SS against the limit of 100 ps. The
  top's registers lead the tiles' by the trunk balance's 55 ps, which S3
  needs, and the tiles' latest branch sets the rest.
- The top carries 8,310 hold buffers (3,063 in release 1.2), most of them
  between registers behind different clock gates, and the flat design
  has 236,278 placed cells, 722 under the 237,000 aimed at.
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

The test command is `make test`. It runs the reference model's self-checks
(release 1.3's and the patched copy's), the benches with the bound
assertions (`make check-assertions`), `signoff lock`, and the sign-off
checks `lock,design,bench` on both levels and on both ECO configurations
(`make satfinite-bench`, on the patched copy with the ECO's cases).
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
| `make signoff` | release 1.4: both levels of the base from a clean checkout to GDS, the identity check, both ECOs, the whole sign-off of both ECO configurations (`SIGNOFF_FLAGS=--record` or `--release`), and the checks, census and power reports on the ECO layouts |
| `make signoff-base` | release 1.3: the base's whole sign-off, checks and power reports |
| `make satfinite-sources`, `make satfinite-cases` | the patched copies of the RTL and model, and the ECO's cases, under `build/satfinite/` |
| `make satfinite-tile`, `make satfinite-unit` | the ECO of each level on the rebuilt base |
| `make satfinite-checks` | the project's checks, census and power reports on the ECO layouts |
| `make check-base-identity`, `make check-base-identity-fault` | the base against release 1.3's checksums and layout digests, and the same check on a base with one cell moved |
| `make census-tile`, `make census-unit` | placed cells by class and repair buffers by net group (`CENSUS_STAGE`) |
| `make register-groups` | each register group of the top: share of full-load cycles loading, register and clock power at full load and idle |
| `make equivalence-release-unit` | the top's RTL against release 1.2's, register by register (needs the history) |
| `make check-sram-clock-fault` | the clock-tree stage's stop for an SRAM clock behind a gate, seen on its database |

Results go to `build/`, which may be a link to a cache folder. Each stage
runs again only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views of release 1.4, from the ECO layouts of both levels, into
`build/handoff/lra_tile` and `build/handoff/lra_unit` (`HANDOFF=DIR` writes
them elsewhere), and builds the layouts first where they are missing. Each
file name begins with its level (`LEVEL` below). The last two columns name
the target that makes each view, which `make handoff` copies where it is
another. The integration notes (Hand-off views) say how each view is made.

| View | File | `lra_tile` | `lra_unit` |
| --- | --- | --- | --- |
| GDS, the top's with the eight tiles merged | `LEVEL.gds` | `satfinite-tile` | `satfinite-unit` |
| LEF abstract with pins, blockages and supply pins | `LEVEL.lef` | `satfinite-tile` | `handoff` |
| Liberty timing model with the clock latency | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | `satfinite-tile` | `handoff` |
| Netlist | `LEVEL.v` | `satfinite-tile` | `satfinite-unit` |
| Netlist with supply pins | `LEVEL_pg.v` | `handoff` | `handoff` |
| SPEF, one for every corner | `LEVEL_all_corners.spef` | `satfinite-tile` | `satfinite-unit` |
| Stand-alone SDC by mode and corner | `LEVEL_func_SS.sdc` to `LEVEL_shift_FF.sdc` | `handoff` | `handoff` |

## Tools

The project needs the sign-off command `signoff`, OpenROAD (pictures and the
floorplan check), KLayout (GDS merge), Verilator, Python 3 with NumPy, Tcl
with tcllib (the stream table), and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs.
