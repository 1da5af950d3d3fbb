Floorplan check of the top in CI
================================

CI placed only the tile, so the top's macro orientations, keep-outs, pin
sides, channel widths and layers were never checked on a landing. The top is
now built in CI up to its power grid, on an abstract written from CI's own
placed tile, and the floorplan check runs on the power-grid DEF. The run
below was made in a build folder of its own::

   make BUILD=build/cifp THREADS=2 place-tile synth-unit
   make BUILD=build/cifp THREADS=2 check-floorplan-unit-ci

The abstract of the placed tile is byte for byte the abstract of the routed
tile (674 pins, 119.34 × 59.67 um, M1 to M6 blocked), because the outline
and pins are fixed at the tile's floorplan. The floorplan and power grid
built on it match those of the signed-off top in the die area, the macro
places and orientations, the pins, the blockages, the rows and the special
nets. The floorplan session reads no timing view of the tile. Its only
message beyond those of the top's own floorplan is that the tile's LEF
master has no Liberty cell.

Results
-------

On the good input the check passes::

   PASS halos: 18 macros with 1.0 um halos, 0 rows and 0 cells inside
   PASS macros: 18 macros, wrong or not fixed:
   PASS macro_count: 8 lra_tile of 8, 10 fakeram* of 10
   PASS macro_placement: 18 macros, outside the core: none, overlapping: none
   PASS macro_pins: 18 macros, pins not facing the spine or column: none
   PASS channels: 4 plain channels, 4.932 to 4.932 um wide (limit 10 um), 0 cells inside, too wide: none
   PASS pin_sides: 482 signal and 118 supply pin shapes, misplaced:
   PASS layer_limits: signals M2-M7, clocks M4-M7, pins on M4 M5 against M1 to M7, over: none
   PASS supply_layers: straps on M1 2185, M2 2185, M5 418, M6 166, M7 122, M8 40, M9 118, missing on: none, off the plan: none
   NOT RUN scan_chains: stitched after global placement
   0 checks failed

The bad inputs are copies of the power-grid DEF with one line changed,
checked with ``make BUILD=build/cifp THREADS=2 check-floorplan-unit-ci
UNIT_CI_CHECKED=COPY``. Each run exits with an error.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Failing lines
   * - ``u_act_ram0`` rotated from MY (FN) to R180 (S)
     - ``FAIL macros: 18 macros, wrong or not fixed: {u_act_ram0.u_mem R180 FIRM}``
   * - ``fill_data[0]`` moved to the west edge, on M4 at y = 62.004 um
     - ``FAIL pin_sides: 482 signal and 118 supply pin shapes, misplaced: {fill_data[0] on M4 off the bottom edge}``
   * - ``u_act_ram0`` in R0, which the orientation list allows
     - ``FAIL macro_pins: 18 macros, pins not facing the spine or column: u_act_ram0.u_mem R0 523 of 523 pins off the right edge``
   * - ``u_tile0`` in MX in the north row
     - ``FAIL macro_pins: 18 macros, pins not facing the spine or column: u_tile0 MX 672 of 672 pins off the bottom edge``
   * - ``u_tile1`` moved 6 um east
     - ``FAIL macro_placement: ... overlapping: u_tile1 and u_wgt_ram0.u_mem`` and
       ``FAIL channels: ... too wide: u_tile0 to u_tile1 10.932 um``

Each failing run ends with ``1 checks failed`` (``2 checks failed`` for the
moved tile) and the make target fails.

Placed top
----------

The same check of the placed top (``make check-floorplan-unit``) failed nine
checks on the signed-off placement, because the chain walk stopped at the
first tile: every core chain enters tile *k* before it reaches the top's
flip-flops. The walk now passes a chain from a tile's ``scan_in[i]`` to its
``scan_out[i]``. With the same targets as in CI, the check of
``build/lra_unit/place.def`` passes every line, with core chains of 898 to
903 flip-flops and the ring chain of 84.

.. list-table::
   :header-rows: 1

   * - Placed top
     - Failed checks
     - Core chains
   * - before
     - 9 (chains 0 to 7 and coverage)
     - 0 flip-flops
   * - after
     - 0
     - 898 to 903 flip-flops

Run time and what was not checked
---------------------------------

From an empty folder, the CI step took 6.9 s and 7.8 s in two runs with
two threads, for the tile's abstract, the top's floorplan and power grid,
and the check, which alone takes about 5 s. CI took about 12 minutes before, so it stays within its
aim. The whole of ``.ci/run`` was not run.

The scan chains are not checked before placement. No signal is routed at
the power grid, so the layer limit is checked on the flow's layer settings
and on the pin layers only, while the placed and routed layouts are checked
on their wires. The check of the placed top was run on the signed-off DEF
with the target's settings, outside make, so that no stage of the signed-off
build could run again.
