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

Both levels are signed off. `lra_tile` gives SIGNOFF PASS in its whole
sign-off run (record in
[runs/2026-12-25-tile-signoff-pass.rst](runs/2026-12-25-tile-signoff-pass.rst)),
and `lra_unit` gives SIGNOFF PASS in its whole run with `--record` (record
in [runs/2026-12-25-unit-freeze.rst](runs/2026-12-25-unit-freeze.rst)).
Of the project's own checks, flat timing is open: hold at FF misses by
8.5 ps at 106 result outputs, which stands in
[signoff/pending](signoff/pending) with its reason. Every other own check
passes.

**RTL freeze** is declared at commit bb78cd3. Later RTL changes need a
reason from a report, a review or a failing test.

| Level | Die | Core | Utilization |
| --- | --- | --- | --- |
| `lra_tile` | 119.34 × 59.67 um, 7,121.0 um² | 117.18 × 57.51 um, 6,739.0 um² | 69.5% (cells over the core, routed) |
| `lra_unit` | 638.82 × 214.38 um, 136,950.2 um² | 636.66 × 212.22 um, 135,112.0 um² | 56.8% (cells, SRAMs and tiles over the core, routed) |

## Targets and results

Figures are from the runs named, on the RTL of commit bb78cd3: the tile's
whole sign-off of 02:05 and the top's layout of 06:58 (flow of commit
5d4f747, GDS merge of 7451d5f) with its whole sign-off at commit f9590ea
and the project's checks (`make checks CHECK_STAGE=final
XCHECK_STAGE=final`). SRAM timing, power and drop rest on the
typical-only fakeram views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all 12 unit and 11 tile runs pass | `make test` |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +46.4 ps, top +57.6 ps | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,685 ps, top +521.5 ps | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +13.6 ps, top +13.2 ps | whole sign-off of each level |
| Flat setup across the hierarchy, func and shift | ≥ 0 | met at SS in both modes | `make check-flat-timing` |
| Flat hold across the hierarchy, func and shift | ≥ 0 | −8.5 ps at FF at 106 result outputs (**miss**) | `make check-flat-timing` |
| Clock insertion from core_clk, flat | ≤ 595 ps | 401.0 ps at SS | `make check-clock-flat` |
| Clock skew, flat | ≤ 100 ps | 72.7 ps at SS | `make check-clock-flat` |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ 0 | +1.5 ps and +30.7 ps at SS | `make check-clock-flat` |
| Port budgets 500 / 555 ps and ring 4 ns, against the mean register arrival | ≥ 0 | met; port registers within 12.4 ps of the mean | whole sign-off of `lra_unit` |
| SLVT share | ≤ 25% | 0% of 275,353 cells | `make check-slvt-unit CHECK_STAGE=final` |
| Idle standard-cell power against full load, TT | ≤ 15% | 12.1% (12.21 against 100.66 mW) | `make check-idle-power` |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.25%, top 1.29% VDD and 1.34% VSS | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Power at TT, workload | none | tile 6.55 mW, top 137.6 mW with the tiles | whole sign-off of each level |
| Tile cells | about 24,000 | 20,699 synthesized, 27,189 placed | tile sign-off |
| Top cells of its own | about 14,000 | 26,220 synthesized, 57,841 placed | top sign-off |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 96.7% and 95%, top 93.3% and 95% | sign-off mutants, default draw |
| Scan shift through every chain | every chain | 4 tile chains, 9 top chains | `make check-scan-unit CHECK_STAGE=final` |
| No control output unknown after reset | four-state | pass on RTL and final netlists | `make check-reset-*` |

The tile is smaller than planned at 32 lanes, the most the requirements
accept, so the cell count cannot move closer to 24,000 by the lane count.
The top's own logic is larger than planned because of the 2,048-bit u store,
the per-kind fill holding registers and the repair buffers that the long
wires of a 637 um die need.

## Known limitations

- Flat timing takes its port reference over every tile register, about
  100 ps later at SS and 35 ps later at FF than the top's view does. The
  result registers are clocked about 50 ps before that reference so that
  the outputs meet design review S3 from the clock port, and their hold
  then misses in flat timing by up to 8.5 ps at FF. Sign-off's hold at the
  same outputs passes.
- The stream outputs meet their budget from the clock port by only 1.5 ps
  at SS.
- The top's mutant draw at seed 2 catches 25 of 30, below the bar; the
  survivors are listed in the test plan.
- `lra_unit` does not support tiles built with fewer than 32 lanes.
- The route and finish scripts of the two levels repeat each other; they
  are left apart so that the signed-off tile need not be rebuilt.

## Build and test

The test command is `make test`. It runs the reference model's self-checks,
`signoff lock`, and the sign-off checks `lock,design,bench` on both levels.
CI (`.ci/run`) adds line and branch coverage and the mutants of both
levels, the four-state reset check, the tile's flow through placement with
the floorplan and scan check and the equivalence proof, and
`signoff run --early` on both levels.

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
| `make signoff` | the whole sign-off of both levels |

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
floorplan check), KLayout (GDS merge), Verilator, Python 3 with NumPy, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs.
