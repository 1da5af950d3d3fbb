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

The routed top partition of release 1.5: eight tiles in two rows of four
around the spine, the activation and weight macros in the north band of the
central column, and the result, adapter and scale macros in the south band,
with the fill, result and clock pins on the south edge and the ring on the
west edge. The 55 spare clusters are marked, magenta on `core_clk` and cyan
on `ring_clk`, with the two spare gates in yellow. The picture is generated
by `make picture-unit-routed` (`flow/picture.tcl`, `scripts/mark_spares`)
from the routed DEF of the release build.

## Status

**Release 1.5** is a new full layout of both levels from synthesis, and
the base for the metal-only changes that follow it. It carries the release
1.4 overflow rule in the RTL (source of record 859ee5e, at which RTL freeze
is declared again with the released ECO as its reason), spare cells in both
levels (8 clusters in the tile, 55 in the top, each with a spare flop behind
a spare clock gate), the reset ports timed in the flow as in sign-off with no
delay cell placed by hand, and the top's scan chains ordered by clock leaf,
which took its hold buffers from 8,310 to 4,894. The record is
[runs/2026-12-26-release-1.5.rst](runs/2026-12-26-release-1.5.rst).

The figures in this file come from commit 1752f06, whose layouts are
release 1.5's; the commits after it change only documents, records, the
routed picture and CI. `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a
clean checkout of that commit with an empty build folder built both levels
(105 min to the end of the top's sign-off) with these verdicts:

- `lra_tile`: SIGNOFF OPEN, 27 checks passed, `constrained` open on the
  pending `tool:` row.
- `lra_unit`: 28 checks passed, `constrained` open on the same row, and
  SIGNOFF FAIL on `levels`, because that check read the tile's `--release`
  report, which was run into the same build beside it and fails on the open
  row. Run again with the tile's own report (`signoff run
  signoff/lra_unit.toml --only levels`), `levels` is OPEN, so with it the
  top's verdict would be SIGNOFF OPEN; a whole run was not repeated.

The make target stopped at that failure, and its remaining steps (the
checks, census, hold causes, power reports and stream table) were then run
by hand on the same build. Neither level is signed off: the `tool:` row
leaves `constrained` open at both, and `--release` allows nothing open. On
that build, `signoff run signoff/lra_tile.toml --release` gave SIGNOFF
FAIL with 28 checks passed and `constrained` failed, and the top's
`--release` run was stopped unfinished, since the same row fails it.
The project's own checks on that build: reset four-state (RTL and
netlists), scan shift, SLVT share, flat clock, workload activity, idle
power, the spare reports and the spare fault run, power reports and the
stream table pass; flat timing fails on the flat hold of `res_valid`
(pending).

Sign-off is the installed command `signoff`; only its SIGNOFF PASS counts.
The pending list ([signoff/pending](signoff/pending)) holds four rows: the
`constrained` check on the scan inputs after the spare flops (a `tool:` row,
below), the flat hold of `res_valid` (two rows, from the reset and from its
register), and the flat cell count.

Each earlier release rebuilds from its own commit: release 1.4 from
5372117, release 1.3 from 45145c4 and release 1.2 from 225ab58.

**RTL freeze** was declared at commit bb78cd3, again at commit a048665,
which ends the RTL work of release 1.3, and again at 859ee5e, the release
1.5 source of record, with the released ECO (release 1.4) as its reason.

| Level | Die | Core | Utilization |
| --- | --- | --- | --- |
| `lra_tile` | 119.34 × 59.67 um, 7,121.0 um² | 117.18 × 57.51 um, 6,739.0 um² | 67.2% (cells over the core, routed) |
| `lra_unit` | 638.82 × 214.38 um, 136,950.2 um² | 636.66 × 212.22 um, 135,112.0 um² | 55.9% (cells, SRAMs and tiles over the core, routed) |

## Targets and results

Every figure is from `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 1752f06 with an empty build folder (the release build),
unless the row names another run. Release 1.3's figures, where they differ,
are given in brackets. SRAM timing, power and drop rest on the
typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all 12 unit and 12 tile runs pass, the overflow rows among them | `make test`, sign-off bench |
| Overflow gives the largest finite value | 0x7F7F, 0xFF7F; NaN first; *u* still overflows | directed rows pass at both levels; the reversed rule fails `tile_overflow` and `extremes` | sign-off bench and faults |
| Spares: every kind in every cluster | 14 cells a cluster, one spare gate a clock | tile 8 of 8 clusters complete, top 55 of 55 and 2 spare gates | spare report (`make check-spares-tile`, `-unit`) |
| Spares unchanged from their stage | cell, place, orientation, FIXED | 114 of 114 (tile), 774 of 774 (top) | spare report |
| Spare reach | tile ≤ 30 um, top ≤ 40 um | 28.97 um, 38.61 um | spare report; its fault run fails without `c03` |
| Spare flops shifting in their chains | every chain | 4 tile chains, 9 top chains, every spare flop on one | scan shift check |
| Spare gates' clock power | none, idle and full load | the spare gates' outputs and the spare flops switch nothing in either window; each gate's clock input draws 0.31 to 0.33 uW inside the gate at full load (a session of the power report with `report_power` on the spare cells) | power reports |
| Top hold buffers | ≤ 5,000 | 4,894 (8,310) | census |
| Placed cells, flat, spares included | ≤ 237,000 | 245,390 (8 × 25,268 + 43,246; 236,109), spares 1,686 | census; pending |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +59.7 ps, top +55.8 ps | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,695 ps, top +409.8 ps | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +13.6 ps, top +9.8 ps | whole sign-off of each level |
| Removal at both stages of `u_core_rst_sync` and of the ring's reset synchronizer | ≥ 10 ps at FF and TT; recovery ≥ 0 at SS; no delay cell by hand | worst removal of both synchronizers +24.5 ps at FF and +37.7 ps at TT (at the ring reset synchronizer; release 1.4 needed a hand-placed cell for +32.3 ps at the core one); recovery +233.8 ps at SS; no delay cell placed by hand | whole sign-off of `lra_unit` |
| Flat setup across the hierarchy, func and shift | ≥ 0 | +47.2 ps and +409.1 ps at SS | `make checks` (flat timing) |
| Flat hold across the hierarchy, func and shift | ≥ 0 | −9.7 ps (`res_valid` from `core_rst_n`) and −0.5 ps (`res_valid`, shift) at FF; other results +1.0 ps and up | `make checks`; pending |
| Clock insertion from core_clk, flat | ≤ 595 ps | 415.0 ps at SS (417.5) | `make checks` (flat clock) |
| Clock skew, flat | ≤ 100 ps | 70.3 ps at SS (97.1), 66.7 at TT, 65.5 at FF | `make checks` (flat clock) |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ 0 | +15.1 ps and +74.0 ps at SS (+25.3, +60.0) | `make checks` (flat clock) |
| SLVT share | ≤ 25% | 0% (tile 2,555 LVT and 22,713 RVT; flat 245,390 cells) | `make checks` |
| Standard-cell power at TT, full load | ≤ 92 mW | 89.31 mW (89.19) | power reports |
| Standard-cell power at TT, idle | ≤ 5.0 mW | 3.10 mW (3.12) | power reports |
| Idle standard-cell power against full load, TT | ≤ 15% | 3.5% | `make checks` (idle power) |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.28%, top 1.24% (at `u_asc_ram`) | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 100% and 95%, top 93.3% and 95% | sign-off mutants |
| No control output unknown after reset | four-state | pass on the RTL and the final netlists | `make checks` |
| Tile cells | about 24,000 | 20,813 synthesized, 25,268 placed (23,938) | tile sign-off, census |
| Top cells of its own | about 14,000 | 27,764 synthesized, 43,246 placed (44,605) | top sign-off, census |

The flow's own final report of the tile is clean (setup +49.8 ps at SS,
hold +15.2 ps at FF). The top's reads setup +15.1 ps at SS and its hold
below zero only at the stream outputs, whose 48 ps offset stands for flat
timing's later reference (Known limitations).

## Known limitations

- The flat hold at FF of `res_valid` is −9.7 ps on the port-to-port path
  from `core_rst_n` (func) and −0.5 ps from its register (shift), against
  ≥ 0 (pending). The flow's minimum delay on the reset's path counts the
  launch clock's latency into the arrival and not into the requirement, so
  it holds nothing; the form that holds it changed the top's hold repair and
  the router then left three shorts at (245, 61 um) (run record). The flow's
  own final report of the top reads the stream outputs' hold below zero by
  design, because its 48 ps output offset stands for flat timing's later
  reference.
- The flat design has 245,390 placed cells against the 237,000 aimed at
  (pending). The tile's hold buffers came to 2,665 against release 1.3's
  1,483, as the tree builder balanced the adapter's gated branches worse on
  this placement; a run without spares gave 1,750 and one with the spare
  gate off the tile's tree 3,000. The spare mix and grid were not cut.
- Sign-off's timer holds a spare gate's output constant in shift as well,
  where `test_mode` opens it, so its `constrained` check reads the scan
  inputs after the spare flops (8 in the tile, 16 ports and scan inputs in the top)
  as timed in no mode. A generated clock on the gate's output did not
  change that. The row is pending with a `tool:` reason; the flow times these
  hops with `test_mode` free, and the scan shift check shifts every chain
  through the spare flops. The project's flat timing check has the same
  view of them in shift.
- The top's SRAM inputs hold 3,283 hold buffers: the SRAMs are clocked 12
  to 42 ps after the registers that write them.
- The stream tune's hold aim (−14 ps in the flow's terms, 12 ps flat) is
  calibrated on this layout; another floorplan may need it set again.
- A route-stage mend (the violating nets routed again) was written for
  leftover routing violations, but the release layout routed clean and the
  mend has not run on a layout.
- The spine arms' job gates stand beside their registers, not in the root
  row that the plan gave them (run record of release 1.3).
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

The test command is `make test`. It runs the reference model's
self-checks, the benches with the bound assertions (`make
check-assertions`), `signoff lock`, and the sign-off checks
`lock,design,bench` on both levels. CI (`.ci/run`) adds line and branch
coverage and the mutants of both levels, the four-state reset check, the
tile's flow through placement (with its spare cells) with the floorplan
and scan check and the equivalence proof, `signoff run --early` on the
top's netlist, and the top's floorplan and power grid on the placed tile's
abstract with the floorplan check. The early run of the tile's placement is
left out of CI: it does not read the pending list, and its `constrained`
check fails on the scan inputs after the spare flops (Known limitations).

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
| `make hold-causes` | the top's hold buffers by cause (`HOLD_STAGE`) |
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
