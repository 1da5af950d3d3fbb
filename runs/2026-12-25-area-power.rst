Area and power recovery (release 1.2)
=====================================

Release 1.1 (layout of d61eadf) signed off both levels with 262,012 placed
cells against the requirements' estimate of about 206,000. The top carried
18,443 repair buffers, 38% of its 48,604 cells, at 33 to 46 um along the
buses, and each tile carried 4,059 hold buffers, 15% of its 26,676 cells.
This record takes both back, with every figure of the release 1.1 sign-off
kept. The RTL is unchanged since bb78cd3, and the testbench is the locked
one.

Top repeaters
-------------

The placement stage's electrical repair of release 1.1 inserted 18,407
buffers in 3,854 nets and reported 3,087 slew and 1,268 capacitance
violations beside 3,758 "long wires", although the repair was given no
wire length limit::

   [INFO RSZ-0034] Found 3087 slew violations.
   [INFO RSZ-0036] Found 1268 capacitance violations.
   [INFO RSZ-0037] Found 3758 long wires.
   [INFO RSZ-0038] Inserted 18407 buffers in 3854 nets.

A 400 um net on M4 carries about 76 fF, well under the 184 fF that a
``BUFx4`` may drive, and its wire slew is far under the library's 320 ps, so
slew and load alone do not ask for a stage every 40 um. The long wires are
the layout tool's own crosstalk cures, which it applies by default to long
nets, nets into hardened blocks and wires over them (the machine's notes
say as much of another top). No limit of the requirements asks for them,
and sign-off times without crosstalk ('signoff help timing'). With the cures
turned off ahead of every repair of both levels (``tools/hooks/before_repair.tcl``),
the same placement gets 5,165 buffers from that repair and keeps setup
(placement stage on the release 1.1 floorplan, ideal clock, in ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair buffers
     - Setup, placement
     - Setup, global route
   * - v0
     - as released
     - 18,407
     - +56.2
     - not run
   * - v1
     - crosstalk cures off
     - 5,165
     - +11.8
     - +18.3
   * - v2
     - v1, and the 3,333 nets over 100 um kept to M6 and M7
     - 5,059
     - +51.9
     - +12.3

The layer plan of v2 (and the issue's first item) keeps the long runs on
M6 and M7, which have about 0.6 times the resistance of M4 and M5. Taken
through the whole flow it failed twice:

* M6 and M7 only (scratch run a, from the placement on): global routing
  began with an overflow of 240,958 tracks and left 19, the clock-tree
  stage clocked the top's registers 98 ps after their target (484 against
  386 ps), and detailed routing ended with 506,418 violations, 3.47 million
  of them shorts on M6 after the first pass. Over the tiles M6 is the
  tiles' own strap layer, and by a rough count the spine holds about 1,200
  free M6 tracks for some 2,500 horizontal nets. Extraction refused the
  layout.
* M4 to M7 (run xb): extracted setup of −46.3 ps with −3,170 ps TNS before
  the routed repair, the top's registers 62 ps after their target, and
  again a layout with shorts that extraction refused.

The released flow therefore keeps the router's own choice of layers, with
the estimates on M4 and M5 as before, and takes the cures off (run xa,
scratch, release 1.1 tile): 8,314 repair buffers on the routed top, and the
flow's final report at −25.1 ps on ``core_rst_n`` to ``res_valid`` with the
old offsets, which the next section removes.

Repair buffers of the top by net group, final layouts (release 1.1 from its
clean build, release 1.2 from scratch run g, figures in ps and um):

.. list-table::
   :header-rows: 1

   * - Net group
     - Buffers 1.1
     - um/stage 1.1
     - Buffers 1.2
     - um/stage 1.2
   * - tile results to the drain (904 nets, 402 um)
     - 3,833
     - 44.7
     - 1,761
     - 99.3
   * - tile A·x and credits
     - 1,295
     - 42.9
     - 593
     - 106.5
   * - activation arms, repeaters to tiles
     - 3,956
     - 46.1
     - 2,003
     - 73.5
   * - activation arms, column to repeaters
     - 1,290
     - 39.3
     - 722
     - 97.6
   * - weight bus, repeaters to tiles
     - 1,980
     - 33.1
     - 998
     - 57.3
   * - weight bus, column to repeaters
     - 599
     - 42.9
     - 279
     - 73.7
   * - adapter bus
     - 1,527
     - 41.3
     - 692
     - 103.5
   * - job settings to the tiles
     - 214
     - 35.2
     - 103
     - 56.1
   * - scan_en tree
     - 307
     - 29.1
     - 205
     - 39.7
   * - SRAM read data
     - 443
     - 28.8
     - 0
     - none
   * - other groups
     - 2,999
     - 
     - 1,616
     - 
   * - all
     - 18,443
     - 
     - 8,972
     - 

The placement stage now inserts about 5,000 buffers (``load_slew``), and
setup repair on the clock tree and the routes adds about 4,000
(``rebuffer``). Most of the second kind stand on the activation and weight
arms between the repeater registers and the tiles.

Tile hold
---------

Of the 4,059 hold buffers of the release 1.1 tile, 2,445 stood on scan hops
(a flip-flop's QN straight into the next scan input), 1,036 on the inputs
(activation 582, weight 283, adapter 152, job settings 22, scan_in 7) and
568 on register-to-register paths through one inverter. A hop within one
clock leaf keeps about 30 ps of hold at FF (``SDFHx1`` QN about 45 ps), but
the chains were stitched by position and changed leaf at almost every hop,
against a tree built with up to 60 ps of skew.

* The four chains are ordered again after the tree (``flow/scan_order.tcl``):
  leaves go to the chains in strips across the tile, the next leaf is the
  nearest one, a step to a leaf clocked later at FF costs 5 um a ps, and
  within a leaf the nearest flip-flop comes next. The chain ends and lengths
  stay (1,804, 1,804, 1,804 and 1,802), and a synchronizer's two stages stay
  together. The chains change leaf 114, 88, 84 and 73 times. Cost weights of
  2 and 10 um a ps, and 5 or 10 ps free, left more scan inputs under 15 ps
  on the released tree (164 to 171 against 135).
* The input hold budgets come from the top's earliest flat launch at the
  tile pins on the release 1.1 layout at FF, less 10 ps (half the top
  clock's early-to-late spread at the tile pin, which also covers the 4 to
  6 ps by which hold reads worse flat than within a level).

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest flat, ps
     - Tile -min, ps
   * - activation data and scale
     - 9.7
     - 0
   * - activation control
     - 11.4
     - 1
   * - weight data and scale
     - 27.8
     - 17
   * - weight valid
     - 19.3
     - 9
   * - adapter data, scale and operation
     - 63.8
     - 53
   * - adapter valid and select
     - 14.8
     - 4
   * - job settings
     - 77.7
     - 67
   * - scan_en and test_mode (flow constraints)
     - 130.3
     - 120
   * - core_rst_n
     - 136.3
     - 126
   * - scan_in
     - 46.2
     - 36

Sign-off's tile configuration states the same figures per port. The top
meets them: sign-off's timing of the release 1.2 top with the new views
(``signoff run --only timing`` on scratch run d) passed hold at +10.7 ps.
The tile now has 1,483 hold buffers (158 on scan hops, 694 on inputs, 628
on the inverter paths, which are now the largest class) and 23,938 placed
cells; the flow's final report gives setup +57.9 ps at SS and hold +15.1 ps
at FF.

Constraints that agree with sign-off
------------------------------------

The flow's constraints of the top are sign-off's plus these margins, each
for the difference between flat timing's port reference (the mean arrival
over every register of the unit) and the top's own mean, from which
sign-off counts:

* every core input 30 ps later for setup: the flat reference came 26 ps
  after the top's mean at SS on release 1.1, and 4 ps are kept for a new
  tree (30 ps on the release 1.2 layout);
* the stream outputs held 25 ps and the scan outputs 20 ps longer: the flat
  reference came 19 ps later at FF, and 6 ps are kept because hold reads up
  to 6 ps worse flat;
* ``core_rst_n`` held 25 ps later: its port-to-port path through the
  handshake gates to ``res_valid`` and ``fill_ready`` has the flat reference
  at both ends, so the output offset is matched at its input, and its other
  ends, the reset synchronizers, keep over 35 ps of hold at sign-off.

Before, the inputs came 100 ps later (40 ps for ``core_rst_n``), and the
flow's final report of release 1.1 showed setup −15.5 ps and hold −3.5 ps
that neither sign-off nor flat timing found. The flow's final report now
reads, against sign-off's and flat timing (release build below, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off
     - Flat timing
   * - setup, SS, func
     - +11.0
     - +53.3
     - +11.4
   * - hold, FF, func
     - +11.0
     - +10.7
     - +8.2

Stream branch set by the flow
-----------------------------

The branch's points now count from the ``core_clk`` pin, and the route stage
sets its delay cells on the extracted wires (``tune_stream_delays`` in
``flow/unit_stream.tcl``). It tries every count within two of the clock-tree
stage's three, each with eight last cells (``BUFx2`` to ``BUFx8`` in LVT,
``BUFx2`` and ``BUFx4`` in RVT), and keeps the one that leaves the smaller
of the outputs' hold at FF over 12 ps and S3 at SS over 18 ps the most. A
cell step moves hold and S3 against each other about 1 to 2, so the last
cell fills the steps between counts. From scratch run g (flow's figures,
ps)::

   stream tune: 3 delay cells, last BUFx4_ASAP7_75t_L, outputs hold 8.9 ps at FF, setup 26.4 ps at SS
   stream tune: 4 delay cells, last BUFx2_ASAP7_75t_L, outputs hold 17.1 ps at FF, setup 12.5 ps at SS
   stream tune: 4 delay cells, last BUFx6f_ASAP7_75t_L, outputs hold 14.5 ps at FF, setup 19.9 ps at SS
   stream tune: 4 delay cells, last BUFx4_ASAP7_75t_L, outputs hold 19.8 ps at FF, setup 9.6 ps at SS
   stream branch: 4 delay cells, the last BUFx6f_ASAP7_75t_L

The aims were set from the first two routed layouts of the tune, where the
results' flat hold read about 5 ps over the flow's figure and S3 lost 7 to
8 ps in the routed repair and last detailed route that follow the tune (run
e: S3 aim 8 gave +1.3 ps at ``res_last``; run f: aim 12 gave +6.6 ps).

``res_last`` and 128 of the results shared their inverter with the core's
logic, whose loads and wire slowed ``res_last`` by about 8 ps at SS. Such a
gate now gets a copy for the port alone (129 ``INVx4``). The bypassed repair
buffer of release 1.1 on ``u_fill.ready``'s net is removed where a bypass
leaves it without a load; the new top has no repair buffer there to bypass.

Clean-up
--------

* The route and finish stages of both levels are one script each
  (``flow/route.tcl``, ``flow/finish.tcl``), with each level's repair choices
  in its settings and a routed-changes step of its own.
* Both read the extracted parasitics into each corner. The timing views
  of the tile were already written one corner a session.
* The top's clock-tree stage did not wait for the tile's FF and TT views,
  which its content sums read. An incremental build (scratch run c) timed
  the top against the FF view of release 1.1; the stage now has them as
  prerequisites.

Electrical repair on the extracted wires
----------------------------------------

Sign-off's timing group on scratch run g (``signoff run --only timing``)
failed one item::

   FAIL  electrical   11 of 13 items passed, 926 s
           fail slew/func/SS: 1 pins over; worst load_slew187302/Y 0.3241 ns (at most 0.32)

``load_slew187302`` is a ``BUFx2`` (RVT) that drives ``wd_in[160]`` of both
activation SRAMs; the flow's own final report had it at 328.7 ps, but the
flow did not repair slew after routing. The top's route stage now runs the
electrical repair once more on the extracted wires, with 5% of each slew
limit in hand. On the same clock-tree database (scratch run h) it resized
that one buffer, and every other figure stayed as in run g.

Power
-----

Three attempts at the 92 mW target, each through ``make power-reports``
(standard cells at TT, full load, mW):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Full load
     - Eight tiles
     - Top's own
     - Result
   * - release 1.1
     - 99.18
     - 66.64
     - 32.54
     - as signed off
   * - fewer repair and hold buffers (scratch run f)
     - 94.33
     - 65.33
     - 29.00
     - kept
   * - the same, release build
     - 94.40
     - 65.33
     - 29.07
     - released
   * - ``repair_timing -recover_power 100`` after setup repair in the
       clock-tree stage of both levels (scratch run r1)
     - 94.22
     - 65.52
     - 28.70
     - top hold −37.6 ps at SS and −17.6 ps at FF in the flow's report; not
       taken
   * - slack beyond the target spent on area and power in every repair of
       both levels (the layout tool's own setting, scratch run r2)
     - 94.40
     - 65.44
     - 28.96
     - top hold −33.8 ps at SS and −12.8 ps at FF; not taken

Sizing does not move the power: the tiles' figure stayed within 0.2 mW in
both sizing attempts. Of the standard cells' 94 mW, the clock tree draws
15.0 mW and the registers 37.2 mW (32.2 mW of it internal power), so the
next step is clock gating of the top's 7,303 ungated registers and of more
of the tiles' registers, which is a synthesis or RTL change and was not
made in this release. The target stays on the pending list.

Attempts on the top
-------------------

Every run from the placement on, ``THREADS=8`` unless named, figures in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair buffers
     - Flow's final report, SS setup / FF hold
     - Flat hold at the results, S3
   * - a
     - cures off, long nets on M6 and M7
     - 5,059 (placement)
     - routing failed
     - not run
   * - xa (4 threads)
     - cures off
     - 8,314
     - −25.1 / +2.4 (old offsets)
     - not run
   * - xb (4 threads)
     - cures off, long nets on M4 to M7
     - 5,126 (placement)
     - routing failed
     - not run
   * - b
     - xa with the new offsets and the count tune, release 1.1 tile
     - 9,475
     - +15.2 / +9.2
     - not run
   * - c
     - the new tile, stale FF view of the tile (see Clean-up)
     - not counted
     - +28.2 / +7.5
     - not run
   * - d
     - c with the tile's own views
     - 9,018
     - +6.8 / +8.8
     - +7.3, +28.2
   * - e
     - the tune with last cells, aims 16 and 8
     - not counted
     - +1.3 / +10.6
     - +20.1, +1.3 (``res_last``)
   * - f
     - gate copies, aim 12 for S3, ``core_rst_n`` held 20 ps later
     - not counted
     - +6.6 / +6.9
     - +22.8, +6.6
   * - g
     - aims 12 and 18, ``core_rst_n`` held 25 ps later again
     - 8,972
     - +11.0 / +11.0
     - +18.0, +17.0

In runs e to g the worst flat hold at ``res_valid`` is the port-to-port path
from ``core_rst_n`` through the handshake gate (+6.4 to +8.2 ps), which the
tune does not move.

Release 1.2 build
-----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
commit 225ab58 with an empty build folder, 88 min 25 s. Both layouts are byte
for byte those of scratch run h (the top) and of the tile of scratch run c::

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS lra_unit: 30 passed; not applicable: frozen, antenna, rebuilt, record
   reset xcheck, scan shift, slvt share, flat timing, clock flat: PASS
   idle power: idle standard-cell power is 13.0% of full load (limit 15%)
   idle power, power report, workload activity, stream ports: PASS

Sign-off figures of that run (ps unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lra_tile`` 1.1
     - ``lra_tile`` 1.2
     - ``lra_unit`` 1.1
     - ``lra_unit`` 1.2
   * - setup, func, SS
     - +57.3
     - +69.4
     - +82.7
     - +53.3
   * - setup, shift, SS
     - +3,716
     - +3,718
     - +457.2
     - +441.1
   * - hold, FF
     - +13.6
     - +13.8
     - +11.2
     - +10.7
   * - static drop, VDD / VSS
     - 0.24% / 0.25%
     - 0.25% / 0.24%
     - 1.32% / 1.27%
     - 1.44% / 1.25%
   * - port registers from the mean
     - 12.0
     - 11.7
     - 35.3
     - 44.7
   * - power at TT (sign-off's workload)
     - 6.36 mW
     - 6.19 mW
     - 135.6 mW
     - 131.3 mW
   * - cell area
     - 4,615.7 um²
     - 4,413.4 um²
     - 7,059.9 um²
     - 5,685.9 um²

The project's flat checks in that run::

   flat timing: func   SS  setup        11.4        0.0      0
   flat timing: func   FF  hold          8.2        0.0      0
   flat timing: shift  SS  setup       441.3        0.0      0
   flat timing: shift  FF  hold         11.0        0.0      0
   clock flat: SS insertion 405.1 ps (limit 595), skew 68.9 ps (limit 100)
   clock flat: SS output result: 130 registers clocked at 364.3 to 373.6 ps, port arrival 504.0 ps, slack 17.0 ps from the clock port
   clock flat: SS output fill: 1 registers clocked at 364.3 to 364.3 ps, port arrival 516.5 ps, slack 59.5 ps from the clock port
   clock flat: FF insertion 253.9 ps (limit 595), skew 54.8 ps (limit 100)
   stream ports: res_data: worst S3 at res_data[112], arrival 504.0 ps, slack 17.0 ps
   stream ports: res_data: worst flat hold at res_data[55], 18.0 ps
   stream ports: res_control: worst flat hold at res_valid, 8.2 ps
   stream ports: fill_ready: worst S3 at fill_ready, arrival 516.5 ps, slack 59.5 ps
   stream ports: fill_ready: worst flat hold at fill_ready, 22.4 ps
   stream ports: inputs: worst flat setup from fill_kind[1], 11.4 ps

The flow's own final reports of that run::

   lra_tile  SS setup 57.9  hold 23.5   FF setup 222.5  hold 15.1
   lra_unit  SS setup 11.0  hold 16.1   FF setup  98.5  hold 11.0

Figures that got worse, with their causes:

* Top setup at sign-off, +82.7 to +53.3 ps: the core inputs no longer carry
  the flow's 100 ps offset, so the flow stops repairing their paths at
  sign-off's budget plus 30 ps (flat input setup +11.4 ps, fill_kind[1]).
* Flat hold, +2.5 to +8.2 ps, rose; but the stream outputs' worst,
  ``res_valid`` on the port-to-port path from ``core_rst_n``, fell from +11.4
  to +8.2 ps, while the results rose from +14.0 to +18.0 ps.
* Design review S3, +26.7 to +17.0 ps: the route stage balances it against
  the outputs' hold, which rose.
* Top drop on VDD, 1.32% to 1.44% (limit 2%): the worst point moved from
  the SRAM ``u_asc_ram.u_mem`` to the clock buffer ``clkbuf_6_0_0_core_clk``
  in the column. The cause was not analysed further.
* Port registers from the top's mean, 35.3 to 44.7 ps (limit 55.6 ps): the
  stream registers are clocked later at FF than in release 1.1, for the
  outputs' hold (``u_drain.data[12]`` at 255.7 ps against a mean of
  211.0 ps in sign-off's clock check).

Release runs on that build, each into a folder of its own (about 15 and
53 min)::

   signoff run signoff/lra_tile.toml --release -j 4   SIGNOFF PASS lra_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/lra_unit.toml --release -j 8   SIGNOFF PASS lra_unit: 31 passed; not applicable: frozen, antenna, rebuilt

A first ``--release`` run of ``lra_unit`` was started from the wrong
folder, on a scratch build whose top was an earlier layout (run d) with a
GDS left from release 1.1; it failed there on drc, lvs, levels and record,
and was run again on the release build.

``make handoff`` in the same build (1 min 14 s at two threads): all twelve
stand-alone SDC comparisons agree, the largest difference 0.001 ps.
