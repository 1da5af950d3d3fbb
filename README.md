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

The routed top partition of release 1.5 as signed off (the closure
layout, commit b8a6982): eight tiles in two rows of four
around the spine, the activation and weight macros in the north band of the
central column, and the result, adapter and scale macros in the south band,
with the fill, result and clock pins on the south edge and the ring on the
west edge. The 55 spare clusters are marked, magenta on `core_clk` and cyan
on `ring_clk`, with the two spare gates in yellow. The picture is generated
by `make picture-unit-routed` (`flow/picture.tcl`, `scripts/mark_spares`)
from the routed DEF of the development build, which is byte-identical to
the release build's.

## Status

**Release 1.5 is signed off** at commit b8a6982, whose layouts are the
closure of release 1.5: both levels laid out once more from the same RTL
(source of record 859ee5e, RTL freeze standing) with the spare gates'
functional enable on `test_mode`, the tile's hold buffers taken at their
cause, the top balanced to the tile's insertion from its views, and the
stream outputs and the handshakes' reset paths held against flat timing's
reference. The record is
[runs/2026-12-26-release-1.5-closure.rst](runs/2026-12-26-release-1.5-closure.rst)
(the layouts of 1752f06 before it: [runs/2026-12-26-release-1.5.rst](runs/2026-12-26-release-1.5.rst)).
It is the base of the metal-only change that follows.

The figures in this file come from commit b8a6982; the commits after it
change only documents, records, the routed picture and the tools' README.
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of that
commit with an empty build folder built both levels and ran to its end
(125 min, every step to the stream table) with these verdicts:

- `lra_tile`: SIGNOFF PASS, 28 checks passed.
- `lra_unit`: SIGNOFF PASS, 30 checks passed.

Then `signoff run --release` ran on that build for each level into a
folder of its own outside the build: `lra_tile` SIGNOFF PASS, 29 checks
passed (record 14 of 14, 18 min); `lra_unit` SIGNOFF PASS, 31 checks passed
(record 20 of 20, 94 min).

Every own check of `make signoff` passed on that build: reset four-state
(RTL and final netlists), scan shift, SLVT share, flat timing, flat clock,
idle power, the spare reports and the spare fault run, the census, the hold
causes of both levels, the power reports and the stream table.
`make handoff` wrote the signed-off views.

Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts.
The pending list ([signoff/pending](signoff/pending)) is empty.

Each earlier release rebuilds from its own commit: release 1.5 as first
laid out (not signed off) from 1752f06, release 1.4 from 5372117, release
1.3 from 45145c4 and release 1.2 from 225ab58.

**RTL freeze** was declared at commit bb78cd3, again at commit a048665,
which ends the RTL work of release 1.3, and again at 859ee5e, the release
1.5 source of record, with the released ECO (release 1.4) as its reason.

| Level | Die | Core | Utilization |
| --- | --- | --- | --- |
| `lra_tile` | 119.34 × 59.67 um, 7,121.0 um² | 117.18 × 57.51 um, 6,739.0 um² | 65.3% (cells over the core, routed) |
| `lra_unit` | 638.82 × 214.38 um, 136,950.2 um² | 636.66 × 212.22 um, 135,112.0 um² | 55.8% (cells, SRAMs and tiles over the core, routed) |

## Targets and results

Every figure is from `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit b8a6982 with an empty build folder (the release build),
unless the row names another run. The first release 1.5 layout's figures
(commit 1752f06), where they differ, are given in brackets. SRAM timing,
power and drop rest on the typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all unit and tile runs pass, the overflow rows among them | `make test`, sign-off bench |
| Overflow gives the largest finite value | 0x7F7F, 0xFF7F; NaN first; *u* still overflows | directed rows pass at both levels; the reversed rule fails `tile_overflow` and `extremes` | sign-off bench and faults |
| Spare flops timed in shift | `constrained` passes at both levels | passes: tile 19 of 19, top 19 of 19 (open on a `tool:` row on 1752f06) | whole sign-off of each level; the tile's early run in CI |
| Spares: every kind in every cluster | 14 cells a cluster, one spare gate a clock | tile 8 of 8 clusters complete, top 55 of 55 and 2 spare gates | spare report (`make check-spares-tile`, `-unit`) |
| Spares unchanged from their stage | cell, place, orientation, FIXED | 113 of 113 (tile), 772 of 772 (top); the spare gates' tie cells are gone | spare report |
| Spare reach | tile ≤ 30 um, top ≤ 40 um | 28.97 um, 38.74 um (38.61 um) | spare report; its fault run fails without `c03` |
| Spare flops shifting in their chains | every chain | 4 tile chains, 9 top chains, every spare flop on one | scan shift check |
| Spare gates and flops in operation | switch nothing in the idle and full-load windows | the 273 clock nets behind the spare gates toggle 0 times in both windows of the workload run (its activity files in the release build); the gates are shut whenever `test_mode` is 0 | power reports |
| Tile hold buffers | ≤ 1,600 | 1,305 (2,665) | census, `make hold-causes-tile` |
| Top hold buffers | ≤ 5,000 | 3,004 by the census, 2,874 by `make hold-causes` (4,894) | census |
| Placed cells, flat, spares included | ≤ 237,000 | 232,275 (8 × 23,847 + 41,499; 245,390), spares 1,676 | census |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +70.2 ps, top +91.7 ps (+55.8 ps) | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,686.8 ps, top +481.0 ps (+409.8 ps) | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +11.8 ps, top +8.8 ps (+9.8 ps) | whole sign-off of each level |
| Removal at both stages of `u_core_rst_sync` and of the ring's reset synchronizer | ≥ 10 ps at FF and TT; recovery ≥ 0 at SS; no delay cell by hand | worst removal of both synchronizers +16.3 ps at FF (the ring reset synchronizer's second stage) and +21.0 ps at TT (the first stage of `u_core_rst_sync`) (+24.5 and +37.7 ps); recovery +183.7 ps at SS (+233.8 ps); no delay cell placed by hand | whole sign-off of `lra_unit` |
| Flat setup across the hierarchy, func and shift | ≥ 0 | +27.7 ps and +470.0 ps at SS (+47.2 and +409.1 ps) | `make checks` (flat timing) |
| Flat hold across the hierarchy, func and shift, every output | ≥ 0 | +3.2 ps (func, at `res_valid`) and +3.5 ps (shift) at FF (−9.7 and −0.5 ps) | `make checks` (flat timing) |
| Handshakes from `core_rst_n` | flat hold ≥ 0 at FF | `res_valid` 54.2 ps and `fill_ready` 65.1 ps of delay against 46.4 ps required (+7.8 and +18.7 ps); flat timing holds them (−9.7 ps on 1752f06) | stream report of the final top; `make checks` |
| Clock insertion from core_clk, flat | ≤ 595 ps | 429.1 ps at SS (415.0 ps) | `make checks` (flat clock) |
| Clock skew, flat | ≤ 100 ps | 78.7 ps at SS (70.3 ps), 66.2 at TT, 58.0 at FF | `make checks` (flat clock) |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ +10 ps at the results and `fill_ready` | +11.2 ps (results, at `res_last`) and +62.0 ps (`fill_ready`) at SS (+15.1 and +74.0 ps) | `make checks` (flat clock) |
| SLVT share | ≤ 25% | 0% (tile 2,837 LVT and 21,010 RVT; flat 232,275 cells) | `make checks` |
| Standard-cell power at TT, full load | ≤ 92 mW | 89.32 mW (89.31 mW) | power reports |
| Standard-cell power at TT, idle | ≤ 5.0 mW | 3.12 mW (3.10 mW) | power reports |
| Idle standard-cell power against full load, TT | ≤ 15% | 3.5% | `make checks` (idle power) |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.26%, top 1.24% (at `u_asc_ram`) | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 100% and 95%, top 93.3% and 95% | sign-off mutants |
| No control output unknown after reset | four-state | pass on the RTL and the final netlists | `make checks` |
| Tile cells | about 24,000 | 20,812 synthesized, 23,847 placed (25,268) | tile sign-off, census |
| Top cells of its own | about 14,000 | 27,762 synthesized, 41,499 placed (43,246) | top sign-off, census |

The flow's own final report of the tile is clean (setup +59.9 ps at SS,
hold +12.8 ps at FF). The top's reads setup +5.5 ps at SS (the reset path
to `res_valid`, with the flow's inputs 30 ps later than sign-off's) and
hold +11.5 ps at FF, with the stream outputs at +2.4 ps against flat
timing's reference in its stream report (flat timing: +3.2 ps).

## Known limitations

- The stream outputs' window is narrow: flat hold at FF +3.2 ps (func) and
  +3.5 ps (shift) against S3 +11.2 ps at SS, which trade about 1 to 3. The
  flow reads the outputs' hold against flat timing's reference computed from
  the tile's views plus a lag of 4.0 ps that flat timing showed on this
  layout; another floorplan or tile may need that lag derived again (run
  record of the closure).
- The handshakes' reset paths are held by delay cells that the route stage
  pads by measurement, not by a constraint: the flow's timer counts the
  reference's arrival into the input's external delay even under
  `set_min_delay -ignore_clock_latency`, so the form that design review R27
  names holds nothing in the flow. Their setup at SS reads +5.5 ps by the
  flow, whose inputs arrive 30 ps later than sign-off's.
- The top's SRAM inputs hold 2,236 of its 2,874 hold buffers: the SRAMs are
  clocked 10 to 80 ps after their writers. Two attempts to balance their
  clock pins lost flat hold and S3 or gained nothing, and were dropped; the
  counts meet their aims without it.
- The tile's activation data keep a hold budget of 0 ps, while flat timing
  of this layout has them 42.8 ps after the tile's mean register arrival;
  1,089 of the tile's 1,305 hold buffers are on input ports.
- The route stage's mend of leftover routing violations (their nets routed
  again) has not run on a layout: every closure layout routed clean.
- The spine arms' job gates stand beside their registers, not in the root
  row that the plan gave them (run record of release 1.3).
- Keeping the long nets to M6 and M7, or M4 to M7, failed in detailed
  routing (run record of release 1.2), so the router chooses the layers.
- The top's mutant draws leave survivors that no run at the ports can see;
  they are listed with their reasons in the test plan. The fault of design
  review R15 (a stretched reset on a local gate) is caught by the bound
  assertions, not by the sign-off bench.
- `lra_unit` does not support tiles built with fewer than 32 lanes.
- The SRAMs are fakeram macros with typical-only views and no layout.

## Build and test

The test command is `make test`. It runs the reference model's
self-checks, the benches with the bound assertions (`make
check-assertions`), `signoff lock`, and the sign-off checks
`lock,design,bench` on both levels. CI (`.ci/run`) adds line and branch
coverage and the mutants of both levels, the four-state reset check, the
tile's flow through placement (with its spare cells) with the floorplan
and scan check and the equivalence proof, `signoff run --early` on the
top's netlist, `signoff run --early` on the tile's placement, and the
top's floorplan and power grid on the placed tile's abstract with the
floorplan check.

| Command | What it does |
| --- | --- |
| `make cases` | regenerates the test vectors under `tests/cases/` from the model |
| `make lint` | lints both levels |
| `make place-tile`, `make place-unit` | synthesis, floorplan, power grid, spare cells, scan and placement |
| `make finish-tile`, `make finish-unit` | clock tree, routing, fill and GDS of each level |
| `make views-tile` | the tile's LEF and SS, TT and FF Liberty for the top |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both (`SIGNOFF_FLAGS=--record` or `--release`), the checks, census, hold causes, power reports and stream table |
| `make checks` | four-state reset, scan shift, SLVT share, flat timing, flat clock, idle power and spare checks |
| `make check-spares-tile`, `make check-spares-unit`, `make check-spares-fault` | the spare report of each level against the spare stage's record, and its run on the tile without one cluster |
| `make check-overflow-fault` | the tile's sign-off faults, the reversed overflow rule among them |
| `make power-reports` | idle and full-load power of both levels at TT, by level, group and supply, in `build/power` |
| `make census-tile`, `make census-unit` | placed cells by class, spares apart, and repair buffers by net group (`CENSUS_STAGE`) |
| `make hold-causes`, `make hold-causes-tile` | the hold buffers of the top and of the tile by cause (`HOLD_STAGE`) |
| `make picture-unit-routed` | the routed top with its spare clusters marked |
| `make handoff` | the hand-off views of both levels, below |
| `make register-groups` | each register group of the top: share of full-load cycles loading, register and clock power at full load and idle |
| `make equivalence-release-unit` | the top's RTL against release 1.2's, register by register (needs the history) |
| `make check-sram-clock-fault` | the clock-tree stage's stop for an SRAM clock behind a gate, seen on its database |

The ECO stages of `eco/eco.mk` (placement of new cells with the others
locked, routing of the changed nets with the others held, the final
database and the view comparison) are kept for the next metal-only change
and take a change by `ECO_NAME`; no change uses them in this release.

Results go to `build/`, which may be a link to a cache folder. Each stage
runs again only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views of release 1.5, from the final layouts of both levels, into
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
