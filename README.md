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

![lra_unit placed](doc/lra_unit_placed.png)

The top partition after placement: eight tiles in two rows of four around
the spine, the activation and weight macros in the north band of the central
column, and the result, adapter and scale macros in the south band.

## Status

`lra_tile` is signed off: its whole sign-off run gives SIGNOFF PASS
(record in [runs/2026-12-25-tile-signoff-pass.rst](runs/2026-12-25-tile-signoff-pass.rst)).
`lra_unit` is placed and its logic passes its bench, mutants and coverage,
but it has no clock tree, routing or GDS yet, so it is **not signed off**.
The open items stand in [signoff/pending](signoff/pending) with their
reasons. The RTL is not frozen yet.

## Targets and results

Figures are from the runs named, on commit a038bf8 for the RTL unless
stated. SRAM timing rests on the typical-only fakeram views, so the top's
timing figures are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, batch, S = 3, R = 129, adapter on | ≥ 8 products per lane and cycle | 8.018 (256.58 per cycle, 32 lanes) | sign-off bench and goals, `lra_unit`, RTL |
| Lanes per tile | 16 to 32 | 32 | RTL |
| Results bit-exact against the model | every beat | all unit and tile runs pass | `make test` |
| Tile setup, SS, func, with 5% OCV and 35 ps uncertainty | ≥ 0 | +46.4 ps | tile sign-off |
| Tile setup, SS, shift | ≥ 0 | +3,685 ps | tile sign-off |
| Tile hold, FF | ≥ 0 | +13.6 ps | tile sign-off |
| Tile clock insertion, mean at SS | about 200 ps (plan) | 174 ps, skew 31 ps | tile sign-off |
| Tile static IR drop | ≤ 1% (share of 3%) | 0.25% | tile sign-off |
| Top setup, SS, placed (ideal clocks) | ≥ 0 | met, worst core_clk endpoint +67.7 ps | top placement with the routed tile's views |
| Top hold, placed | ≥ 0 | +4.9 ps | top placement |
| Global route overflow, top | 0 | 0 | top placement (first run) |
| SLVT share | ≤ 25% | 0% at both levels | synthesis reads no SLVT; `make check-slvt-*` |
| Clock insertion across tile boundaries | ≤ 595 ps | not measured (no top clock tree yet) | |
| Clock skew across tile boundaries | ≤ 100 ps | not measured | |
| Fill input delay 500 ps, result output delay 555 ps, ring 4 ns | met | constrained; timed only before the top's clock tree | |
| Idle power against full load at TT | ≤ 15% | not measured | |
| Static IR drop, top | ≤ 2% (share of 3%) | not measured | |
| Tile cells | about 24,000 | 20,699 synthesized, 27,189 placed | tile sign-off |
| Top cells of its own | about 14,000 | 26,672 synthesized, 61,790 placed | top placement |
| Line and branch coverage | ≥ 90% | tile 100% and 100%, top 100% and 99.5% | sign-off coverage |
| Mutants caught | ≥ 85% and 70% (control) | tile 96.7% and 95%, top passes both bars | sign-off mutants |

The tile is smaller than planned at 32 lanes, the most the requirements
accept, so the cell count cannot move closer to 24,000 by the lane count.
The top's own logic is larger than planned because of the 2,048-bit u store,
the per-kind fill holding registers and the repair buffers that the long
wires of a 637 um die need.

## Known limitations

- The bench measures throughput only with the adapter on. With it off,
  a scratch run of the same workload gave 256.59 products per cycle; no
  committed run repeats it.
- `lra_unit` does not support tiles built with fewer than 32 lanes.
- The results of two tile mutants are not caught: one delays the adapter
  lane's step issue, the other is a clock-gate enable of a register that is
  always written before it is read. The interface fixes no cycle for either.
- The flat checks of timing, clock insertion and skew across the hierarchy
  and the idle-power check are not written yet.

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
