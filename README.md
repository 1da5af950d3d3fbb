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
result and clock pins on the south edge and the ring on the west edge.

## Status

`lra_tile` is signed off: its whole sign-off run gives SIGNOFF PASS
(record in [runs/2026-12-25-tile-signoff-pass.rst](runs/2026-12-25-tile-signoff-pass.rst)).
`lra_unit` is routed to GDS, and in its whole sign-off run every layout,
timing, clock, electrical and deck check passes, but it is **not signed
off**: equivalence and the RTL match fail on the tiles' scan inputs, the
static drop is over the top's 2% share, and its own checks of the stream
outputs and flat timing miss (record in
[runs/2026-12-25-unit-signoff.rst](runs/2026-12-25-unit-signoff.rst)).
Every open item stands in [signoff/pending](signoff/pending) with its
figure and reason. The RTL is not frozen yet.

## Targets and results

Figures are from the runs named, on the RTL of commit a038bf8 (unchanged in
the layouts since). SRAM timing, power and drop rest on the typical-only
fakeram views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit` |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all 12 unit and 11 tile runs pass | `make test` |
| Setup at SS with 5% OCV, func | ≥ 0 | tile +46.4 ps, top +8.5 ps | whole sign-off of each level |
| Setup at SS, shift | ≥ 0 | tile +3,685 ps, top +412 ps | whole sign-off of each level |
| Hold at FF | ≥ 0 | tile +13.6 ps, top +15.6 ps | whole sign-off of each level |
| Flat timing across the hierarchy, func | ≥ 0 | setup −5.4 ps at SS, hold −0.3 ps at FF (**miss**) | `make check-flat-timing` |
| Clock insertion from core_clk, flat | ≤ 595 ps | 395.8 ps at SS | `make check-clock-flat` |
| Clock skew, flat | ≤ 100 ps | 65.5 ps at SS | `make check-clock-flat` |
| Result and fill_ready outputs, counted from the clock port (design review S3) | ≥ 0 | −137.6 ps and −157.6 ps at SS (**miss**); +46.2 and +59.2 ps at TT | `make check-clock-flat` |
| Port budgets 500 / 555 ps and ring 4 ns, against the mean register arrival | ≥ 0 | met | whole sign-off of `lra_unit` |
| SLVT share | ≤ 25% | 0% of 280,592 cells | `make check-slvt-unit CHECK_STAGE=final` |
| Idle standard-cell power against full load, TT | ≤ 15% | 11.8% (11.98 against 101.65 mW) | `make check-idle-power`, routed top of 02:24 |
| Static IR drop | tile ≤ 1%, top ≤ 2% | tile 0.25%, top 2.41% VDD and 2.56% VSS (**miss**) | whole sign-off of each level |
| Router and DRC violations | 0 | 0 at both levels | whole sign-off of each level |
| Tile cells | about 24,000 | 20,699 synthesized, 27,189 placed | tile sign-off |
| Top cells of its own | about 14,000 | 26,672 synthesized, 63,080 placed | top sign-off |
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

- The stream output registers are clocked near the mean register arrival,
  which sign-off's port-register check asks for, and their paths to the
  south-edge pins take 320 to 390 ps, so counted from the clock port the
  result and fill_ready outputs miss at SS.
- The top's mutant draw at seed 2 catches 25 of 30, below the bar; the
  survivors are listed in the test plan.
- `lra_unit` does not support tiles built with fewer than 32 lanes.

## Build and test

The test command is `make test`. It runs the reference model's self-checks,
`signoff lock`, and the sign-off checks `lock,design,bench` on both levels.
CI (`.ci/run`) adds the mutants of both levels, the four-state reset check,
the tile's flow through placement with the floorplan and scan check and the
equivalence proof, and `signoff run --early` on both levels.

| Command | What it does |
| --- | --- |
| `make cases` | regenerates the test vectors under `tests/cases/` from the model |
| `make lint` | lints both levels |
| `make place-tile`, `make place-unit` | synthesis, floorplan, power grid, scan and placement |
| `make finish-tile` | the tile's clock tree, routing, fill and GDS |
| `make views-tile` | the tile's LEF and SS, TT and FF Liberty for the top |
| `make checks` | four-state reset, scan shift and SLVT share checks |
| `make signoff` | the whole sign-off of both levels |

Results go to `build/`, which may be a link to a cache folder. Each stage
runs again only when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (pictures and the
floorplan check), KLayout (GDS merge), Verilator, Python 3 with NumPy, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs.
