Release 1.6: set-boundary rate, STATUS after a ring reset, and the tile at 16 lanes
===================================================================================

Release 1.6 mends two defects of the top's RTL and takes two locked
testbench files that changed. The tile's RTL is unchanged, and its layout
came out as release 1.5's (same sign-off figures to the last digit). The
top was synthesized and laid out again, with one change to the clock
stage. Unless a run is named, figures are from the development build at
8 threads; the release build is in its own section.

Throughput over whole row groups
--------------------------------

The locked unit bench now takes its throughput figure over whole row
groups: (S × R − 1) × 65,536 products over the cycles from the first
result beat of the first row group to that of the last. The old figure
divided all S × R groups by the span between the first and the last result
beat, about one row group short, and read 256.58 products per cycle
(8.018 per lane and cycle, release 1.5), above the unit's peak. With the
new bench the design of f0bbc06 reads 255.987 (7.9996 per lane), under
the locked goal of 8.

Set-boundary bubble
-------------------

In slot (*s*, 1) with *s* ≥ 1 and *s* + 1 < S the eight activation-scale
beats of set *s* + 1 are side beats, one every four cycles. Each needs four
write cycles through the scale holding register, which held no further
beat, and the writes yield to the broadcast's scale read every eighth
cycle. A scale beat therefore waited in the fill's two-beat buffer, the
buffer took a beat only every other cycle while it held one, and weight
beats missed their write cycles: group (1, 1) of the workload left 261
cycles after group (1, 0). The scale holding register now has two spare
beats, as the weight-scale register has.

The other side beats were looked at in a study outside the project: the
locked bench with a monitor bound into the fill buffer, on jobs written by
the model's case generator. An activation beat needs one write cycle,
adapter beats come two in twelve cycles for eight write cycles, and the
weight-scale register has its spares. After the mend no side beat waited
in the buffer for two cycles or more once the prologue was over.

.. list-table:: Study, products per cycle over whole row groups and row-group gaps other than 256 cycles
   :header-rows: 1

   * - Job
     - f0bbc06
     - mended
   * - batch, adapter, S = 3, R = 129 (the workload's shape)
     - 255.987, one gap of 261
     - 256.000, none
   * - batch, adapter, S = 4, R = 130
     - 255.981, two of 261
     - 256.000, none
   * - batch, adapter, S = 3, R = 200
     - 255.992, one of 261
     - 256.000, none
   * - batch, no adapter, S = 3, R = 129
     - 256.000, none
     - 256.000, none
   * - single-token, adapter, S = 3, R = 129
     - 255.837, 293 at each set boundary
     - 255.837, the same
   * - single-token, no adapter, S = 3, R = 129
     - 255.808, 293 at each set boundary
     - 255.808, the same

Single-token mode keeps its 37 cycles for the scale load at each set
boundary, which the specification now states. One spare beat also
removed every batch gap in the study, but the seventh scale beat then
entered with under a cycle to spare, so the register keeps two.

STATUS after a ring reset
-------------------------

The ring node's synchronizers of the core's busy, bad_kind and copy
acknowledge took the ring's synchronized reset, so the first two reads
that the node takes after a ring reset showed busy and bad_kind as 0
while a job ran. They now take the node's view of the core reset.

Tests
-----

``tests/props/lra_unit_status_props.sv`` and
``tests/props/lra_unit_spacing_props.sv`` bind into the unit's assertion
runs, and ``make check-assertions-tile16`` runs the locked tile bench at 16
lanes from a copy written at run time (test plan, Assertions).

.. code-block:: text

   RTL of f0bbc06, make check-assertions-unit:     4 of 24 runs failed
     workload    group_spacing: ... left 261 cycles apart, not 256        (Verilator and the simulator)
     ring_reset  busy_offered: a STATUS read taken at this edge would show busy other than the job-active value
   props of f0bbc06, tile at 16 lanes:              6 of 24 runs failed (same_entry_updates)
   acknowledge input of the ring node tied low:     24 of 24 unit runs failed (acknowledge_offered)
   mended RTL, make check-assertions:               72 of 72 runs passed (tile, tile16, unit)

No bench run holds bad_kind or a copy acknowledge across a ring reset, so
those halves of the synchronizer mend were not seen failing on f0bbc06
itself. Two sign-off faults plant the old reset of the busy synchronizer
and the scale register without spares, each caught by
``make check-assertions-unit``.

Layout of the top
-----------------

With the mended RTL, synthesis wrote ``fill_ready`` as AND2(``core_rst_n``,
INV(QN of ``u_fill.ready``)), and the clock stage stopped:

.. code-block:: text

   Error: unit_cts.tcl, 360 fill_ready: no register two cells from the pin

The stage now rewrites that form as NOR2(register, INV(reset)) with an
inverter of its own, so one gate stands between every stream register and
its port buffer. The flow then ran to its end with no other change (layout
a, commit 9107ab6), and its own checks passed: flat hold +1.1 ps (func) and
+1.2 ps (shift) at FF, S3 +14.6 ps, flat skew 86.1 ps, 4,381 hold buffers
in the top by the census. Its release build failed one goal (next section).

Die outline
-----------

The first clean ``make signoff SIGNOFF_FLAGS=--record`` (commit 9107ab6)
passed the tile (28 checks) and its ``--release`` run (29, record 14 of
14), but failed the top on one goal:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 1.3764e+05 (at most 1.3736e+05)
   SIGNOFF FAIL lra_unit (not signed off): 29 passed; failed: goals

The floorplan derived the core from the synthesized area at 54% and 3:1,
and the scale register's spare beats grew that area to 73,374.7 um², so
the core came out at 638.28 × 212.76 um and the die at 640.44 × 214.92 um.
The die limits (136,540 to 137,360 um²) hold the outline of RTL freeze,
so the top's settings now keep that core, 636.66 × 212.22 um, and the
floorplan prints the derived one beside it. Every other sign-off check of
that run passed, and make stopped at the failed level.

The top in that outline (layout b, commit 2a781f3) came out as follows on
the development build, whose final DEFs of both levels are byte-identical
to the release build's:

.. code-block:: text

   stream branch, 3 delay cells: outputs hold -1.3 ps at FF, setup -36.8 ps at SS     (placement estimate)
   reset pad: res_valid 55.7 ps from core_rst_n at FF against 50.7 ps (spread 37.7, uncertainty 8.0, margin 5.0), 0 delay cells
   reset pad: fill_ready 61.7 ps from core_rst_n at FF against 50.7 ps (spread 37.7, uncertainty 8.0, margin 5.0), 0 delay cells
   final summary: SS setup 6.8, hold 23.7; FF setup 92.6, hold 11.4; FF stream_hold_flat 1.1 (ps)
   flat timing: func SS setup 28.3, func FF hold 1.8, shift SS setup 547.2, shift FF hold 2.2
   clock flat: SS insertion 426.4 ps, skew 72.4 ps; results 9.9 ps and fill_ready 34.5 ps from the clock port
   census: 39,495 placed, 2,944 hold buffers (2,014 of 2,812 by cause into SRAM pins)

The reset pads took two delay cells on each handshake in the first round
on the extracted wires (60.4 and 61.5 ps), and none in the second.

.. list-table:: Top, release 1.5 closure and release 1.6
   :header-rows: 1

   * - Figure
     - 1.5 (b8a6982)
     - 1.6 (2a781f3)
   * - flat hold at FF, func and shift
     - +3.2, +3.5 ps
     - +1.8, +2.2 ps
   * - flat setup at SS, func and shift
     - +27.7, +470.0 ps
     - +28.3, +547.2 ps
   * - flat insertion and skew at SS
     - 429.1, 78.7 ps
     - 426.4, 72.4 ps
   * - S3, results and ``fill_ready``
     - +11.2, +62.0 ps
     - +9.9 (``res_data[52]``), +34.5 ps
   * - hold buffers of the top (census)
     - 3,004
     - 2,944
   * - placed cells, top and flat
     - 41,499, 232,275
     - 39,495, 230,271
   * - standard-cell power at TT, full load and idle
     - 89.32, 3.12 mW
     - 89.73, 3.13 mW

S3 at the results is 0.1 ps short of the 10 ps that the plan keeps, and
stays a listed miss. The route stage aims the stream branch at 12 ps and
its port-buffer trim (7 buffers changed) left the trimmed outputs at
10.6 ps or more by its own figures on the extracted wires; flat timing reads
9.9 ps at ``res_data[52]``. Sign-off's port budgets, which count from the
reference register, pass.

Slew after the last route
-------------------------

The release build of 2a781f3 passed the tile (28 checks, and 29 with
``--release``, record 14 of 14) and failed the top on one pin:

.. code-block:: text

   FAIL  electrical
           fail slew/func/SS: 1 pins over; worst load_slew167032/A 0.3358 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew167032/A 0.3358 ns (at most 0.32)
   SIGNOFF FAIL lra_unit (not signed off): 29 passed; failed: electrical

A BUFx2 drove about 42 um of detoured wire to that buffer after the last
detailed route, and the flow's final electrical report showed it at
341.9 ps, with nothing left to repair it. The route stage now extracts the
wires after its last routes and, while any pin is over the slew limit,
runs ``repair_design`` with the extracted-wire margin and routes the
changed nets again (at most two rounds). On the development build:

.. code-block:: text

   lra_tile  slew mend 1: 0 pins over the slew limit          (layout byte-identical)
   lra_unit  slew mend 1: 1 pins over the slew limit
             [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
             slew mend 2: 0 pins over the slew limit
   final summary: SS setup 6.8, hold 23.7; FF setup 92.6, hold 11.4; FF stream_hold_flat 0.9 (ps)

That layout (c, commit 2fcff04) is the one released; the figures of
layout b above stand for it except where the release build below gives
its own.

Release build
-------------

A clean checkout of a7a2b2a (the layouts of 2fcff04 with the record of
the build before) with an empty build folder ran the steps of
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in its order, with the
tile's whole sign-off beside the top's layout: ``make finish-tile
views-tile``, then ``signoff run signoff/lra_tile.toml --record`` beside
``make finish-unit``, then ``signoff run signoff/lra_unit.toml --record``,
then the checks, census, hold causes, power reports, stream table and
``make handoff``. Both levels' final DEFs and the top's SPEF are
byte-identical to the development build's.

.. code-block:: text

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS lra_unit: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... synth_cells=28653 die_area_um2=1.3695e+05 ... setup_slack_ns=0.087478 hold_slack_ns=0.00861 ... products_per_lane_cycle=8

``signoff run --release`` ran for each level into a folder of its own
outside the build. The tile's ran beside the top's sign-off; the top's ran
beside the top's ``--record`` run, so its record check read the figures
committed at a7a2b2a (layout b, before the slew mend), which lie within
its 2% of layout c's:

.. code-block:: text

   signoff run signoff/lra_tile.toml --release -j 2 --out ...   SIGNOFF PASS lra_tile: 29 passed (record 14 of 14)
   signoff run signoff/lra_unit.toml --release -j 6 --out ...   SIGNOFF PASS lra_unit: 31 passed (record 20 of 20), 57 min

Sign-off figures of the top: setup +87.5 ps at SS (``fill_valid`` to the
fill buffer), hold +8.6 ps at FF (``fill_data[27]``), shift setup
+551.9 ps, removal +15.2 ps at FF and +24.8 ps at TT (the ring reset
synchronizer's second stage), recovery +220.2 ps at SS; IR drop 1.24% at
``u_asc_ram``; coverage 100% of lines and 99.5% of branches; mutants
93.3% and 95% (control). The port registers lie within 12.9 ps of the
mean at SS and 36.0 ps at FF.

The build's own steps:

.. code-block:: text

   reset xcheck lra_tile: PASS, lra_unit: PASS      (RTL and final netlists)
   scan shift lra_tile: PASS                        scan shift lra_unit: PASS
   slvt share: PASS
   flat timing: func SS setup 28.2, func FF hold 1.7, shift SS setup 547.6, shift FF hold 2.7: PASS
   clock flat: SS insertion 427.4 ps, skew 73.4 ps; results 9.9 ps and fill_ready 34.5 ps from the clock port: PASS
   idle power: load 89.733 mW, idle 3.126 mW; 3.5% of full load: PASS
   spare report lra_tile: PASS                      spare report lra_unit: PASS
   spare fault: the report fails on the layout without c03
   census: lra_tile 23,847 placed (1,305 hold buffers), lra_unit 39,496 placed (2,944 hold buffers)
   stream ports: worst S3 9.9 ps at res_data[52]; worst flat hold 1.6 ps at res_valid: PASS
   make handoff: 12 stand-alone SDCs, largest difference 0.001 ps

The whole build took 83 min (10:17 to 11:40). In the clean activity files
of the workload run, the 154 nets of the spare gates' clock trees (74 in
the top, 10 in each tile) toggle 0 times in the load and idle windows.

Not checked or not met
----------------------

- S3 at the results, +9.9 ps against the plan's +10 ps.
- ``make register-groups`` fails on the spare flops (no enable listed for
  ``spare_c00_sdfh``); it is not part of ``make signoff``.
- The bad_kind and acknowledge halves of the synchronizer mend were not
  seen failing on f0bbc06 itself (no bench run holds them across a ring
  reset).
