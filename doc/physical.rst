Physical design
===============

The unit is laid out in two levels. The tile ``lra_tile`` is placed and
routed once as a hardened block and instantiated eight times by the top
``lra_unit``, which also holds the ten SRAM macros. Both levels use the ASAP7
standard cells in RVT and LVT. SLVT cells are not used. The tile routes
signals on M1 to M5 and the top on M1 to M7, and M8 and M9 carry the top's
power grid. The flow is described in ``tools/README.rst`` and run by the
Makefile. Every stage writes its database and DEF under ``build/LEVEL/``.

Tile
----

Outline
~~~~~~~

The outline is derived from the first synthesis of the complete tile. Every
flip-flop is later swapped for its scan twin, which is 0.0729 um² larger in
each drive strength (SDFHx1 against DFFHQNx1), so the outline is sized for
the scan-ready area. The core is a 2:1 rectangle at 60% starting
utilization, with a margin of 1.08 um (four rows) on every side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells of the synthesized netlist
     - 20,714
   * - Cell area of the synthesized netlist
     - 3,519.9 um²
   * - Flip-flops
     - 7,214
   * - Scan-ready cell area (3,519.9 + 7,214 × 0.0729)
     - 4,045.8 um²
   * - Core area at 60%
     - 6,743.1 um²
   * - Rows of 0.27 um, sites of 0.054 um
     - 213 rows of 2,170 sites
   * - Core
     - 117.18 × 57.51 um (6,739.0 um², 60.0%)
   * - Die
     - 119.34 × 59.67 um

The die ratio is exactly 2:1 because the number of sites is ten times the
number of rows plus 40. Taps, port buffers and the repairs of placement add
about 2.5 points of utilization.

Pins
~~~~

All signal pins lie on the south edge. In the north row of the top the tile
stands in orientation R0, so this edge faces the spine, and in the south row
it is mirrored (MX) and the edge faces the spine from the other side. The
pins alternate between M3 and M5 and keep 1 um from both corners. Each group
of ports takes a stretch of the edge in proportion to its pin count, in the
order of the table, so that the 671 pins are spread evenly (0.175 um per
pin). The clock pin ``core_clk`` is placed first, on M5 at the middle of the
edge, which falls inside the middle band.

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Band
     - Ports
     - Pins
     - Width
   * - Lanes 0 to 15
     - ``act_data[8l+7:8l]`` and ``wgt_data[4l+3:4l]`` of lane *l*, in
       lane order, each lane's pins together and in bit order
     - 192
     - 33.6 um
   * - Middle
     - ``out_*``, the ``act_*`` controls and scale, ``wgt_valid``,
       ``wgt_scale``, ``cfg_*``, ``core_rst_n``, ``scan_*``, ``test_mode``
     - 176
     - 30.8 um
   * - Lanes 16 to 31
     - as lanes 0 to 15
     - 192
     - 33.6 um
   * - Adapter
     - ``adp_*``, ``ax_*``
     - 111
     - 19.4 um

Each lane's activation byte and weight nibble therefore enter right above
the lane, the block-sum tree converges toward the middle band where the
accumulator bank and the output conversion meet the ``out_*`` pins, and the
adapter lane takes the east end.

Placement
~~~~~~~~~

Tap cells (``TAPCELL_ASAP7_75t_R``) are placed every 25 um in each row and
at both row ends, which keeps every cell within the 30 um that sign-off
allows. Global placement is timing-driven with a target density of 0.68.
After it the spare cells are placed (Spare cells), the scan chains are
stitched, every port gets a buffer, and the design rules are repaired before
detailed placement. Signals route on M2 to M5, and the clock trunks on M4
and M5.

The placement stage stops when the constraints leave an endpoint, input or
output untimed, when a constraint names an object that the netlist lacks,
when a supply pin is unconnected or when a supply net is broken.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, VSS and VDD 0.072 um apart
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps, VSS and VDD 0.096 um apart, the supply pins
     - 0.288 um
     - 5.4 um

The top reaches the M6 pins from its M7 straps. The tile's share of the
static-drop budget is 1% of 0.7 V, or 7 mV per rail. The tile draws about
35 mW at TT with 20% input activity and no clock tree, which is 50 mA, or
7.4 uA/um² over the core. With the wire resistances of the kit:

* A rail pair (M1 and M2 in parallel, 28 ohm/um) carries 2.0 uA/um between
  M5 straps 5.4 um apart and drops 0.2 mV.
* An M5 strap (3.9 ohm/um) carries 40 uA/um between M6 straps 5.4 um apart
  and drops 0.6 mV.
* An M6 strap (1.3 ohm/um) carries 40 uA/um. Fed at the top's M7 straps a
  distance *P* apart, it drops 6.6 uV × (*P*/um)², so *P* must stay under
  25 um to leave 2 mV for the vias. M7 straps of each net at most 20 um
  apart over the tile keep the tile's drop under 4 mV.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the port edge, next to the top's
trunk. The tile's own budget is 200 ps of insertion delay from the pin to
any register at SS and 50 ps of skew, which leaves the top 395 ps of the
595-ps limit. The tile holds 76 clock gates (``lra_clock_gate``) on its stage
groups and register files, so the tree runs from the pin to the gates and
from each gate to its registers. The tree will be estimated on M5 wires and
built with strong buffers, since the kit's default clock wire (51 ohm/um) is
nearly three times as resistive as M5 (19 ohm/um). The builder works to a
skew limit of 60 ps, which shortens its latest branches and lowers the mean
register arrival from the pin, which the top's ports count from, to 167 ps
at SS and 100 ps at FF (175 and 107 ps without it). The tree is built in the
stage after placement and is not part of the placement results below.

The builder balances each gated branch on its own, so a branch whose
registers launch data into another gate's registers can be clocked several
ps ahead of it, and each such register-to-register path then takes a hold
buffer. After the tree, the flow reads the hold paths within the hold
margin at FF, pairs each with the gates of its launch and capture
registers, and takes a launch gate that leads its capture branch by more
than 2 ps on at least four such paths (and captures no such path itself)
down in size: from its ICGx8DC to the size of its own flavour that brings
its branch nearest the capture branch without passing it, in up to three
rounds, with a delay cell ahead of the gate only where the smallest size is
not enough. On the closure layout of release 1.5 this sized ten of the
adapter's word gates (``a_words``, ``b_words``, ``chunk_words``,
``v_words``), which led the current and side registers' gates by 2.9 to
7.2 ps, to ICGx4DC down to ICGx2, and placed no delay cell. A delay cell on
each such gate, tried first, overshot by about three times at SS and put
the word registers 25 to 30 ps behind the tile's other registers and the
flat skew at 102.1 ps. The tile's views then carry its mean insertion
(Views), which the top's balance takes (Top, Clock tree).

Scan
~~~~

Synthesis uses only flip-flops that have a scan twin. After the floorplan
every DFFHQN is replaced by the SDFH of the same drive strength and Vt,
under the same instance name, and its scan enable is joined to ``scan_en``.
After global placement the flip-flops of each clock domain are cut into as
many chains as the domain has scan ports, each chain a strip of the core
from west to east, walked in bands of ten rows from the port edge with the
direction reversed in every other band. ``scan_in[i]`` feeds the first
flip-flop of chain *i*, and the last one drives ``scan_out[i]`` in place of
the constant of the RTL. SDFH has only an inverted output, so each flip-flop
inverts the shifted data. The two stages of a synchronizer stay next to each
other in a chain, so that no chain ends on, or branches from, a first stage.
The tile has one domain and four chains.

Once the clock tree stands, the tile's chains are ordered again by clock
leaf, because a scan hop within one leaf holds by about 30 ps at FF while
a hop between leaves can miss by up to the tree's skew. The leaves go to
the chains in strips across the tile, each chain takes the nearest leaf
next, a step to a leaf that is clocked later at FF is priced at 5 um a ps,
and within a leaf the nearest flip-flop comes next. The chains keep their
ports and lengths, and change leaf 73 to 114 times each.

The tile's input hold budgets come from the top's earliest launch at the
tile pins, in flat timing of the release 1.1 layout at FF, less 10 ps (half
the top clock's early-to-late spread at the tile's clock pin, which also
covers the few ps by which hold reads worse flat). They run from 0 ps after
the mean register arrival for the activation data (earliest 9.7 ps) to
126 ps for ``core_rst_n``, with 17 ps for the weight data, 53 ps for the
adapter data and 67 ps for the job settings (run record of the area and
power recovery). The top meets them through the tile's views, which carry
them as hold constraints. With the new chain order they took the tile's
hold buffers from 4,059 to 1,483.

Views
~~~~~

The views stage also writes, beside each corner's Liberty view, the tile's
mean late and early clock arrival at its register clock pins from the
``core_clk`` pin (``lra_tile_CORNER.insertion``, spare flops left out): on
the closure layout 172.1 ps late at SS and 106.3 late and 89.3 early at FF,
against 175.8 and 109.5 ps late on the release 1.5 tile. The top takes its
trunk balance and flat timing's reference from these figures.

The top uses an abstract LEF of the tile (every layer up to M6 blocked, the
pins and the M6 supply straps open) and a Liberty timing model for each of
SS, TT and FF. Each model is written in a session that holds only its own
corner, because a session with several corners gives every model the slow
clock-to-output. The models are written from the constraints without their
driving cell, which would otherwise be counted into every arc. Until the
tile is routed, the views are written from the placement with ideal clocks,
so their clock latency is zero and their arcs are estimates.

Placement results
~~~~~~~~~~~~~~~~~

The figures below are from the placement of the synthesized netlist above,
at SS with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells (with port buffers and repairs, without taps)
     - 22,207
   * - Cell area
     - 4,183.7 um²
   * - Utilization (cells and taps over the core)
     - 62.5%
   * - LVT share of the cells
     - 12.7%
   * - Worst setup slack, functional mode
     - +47.7 ps
   * - Worst setup slack, flow constraints (``scan_en`` free)
     - +33.6 ps
   * - Scan chains
     - 1,802 to 1,804 flip-flops

The worst functional paths run through the adapter lane's BF16 multiplier
(``u_adapter.m0_b`` to ``u_adapter.m1_significand``) and its FP32 adder. The
accumulate loop keeps more than 75 ps. Under the flow's constraints the worst
paths run from ``scan_en`` to the scan enables, which those constraints time
at the core clock. The clock tree, routing and extraction are still to come,
so these figures are estimates.

Top
---

The top holds the eight tiles, the ten SRAMs and about 28,000 cells of its
own. Its floorplan follows the data flow: the tiles stand in two rows of
four with their ports facing a horizontal spine, and the spine widens in the
middle into a column that holds the SRAMs, the broadcast sources, the fill
and the drain. Every object is found in the netlist by its instance name or
its cell, and every size below is computed by the floorplan from the
synthesized netlist and the tile's abstract.

Outline
~~~~~~~

The core is a 3:1 rectangle at 54% starting utilization. The placed area
counts the outline of each tile, each SRAM and every cell of the first
synthesis, before the scan swap. The core height is rounded down to two rows
(0.54 um) and the width to the site (0.054 um). A margin of 1.08 um keeps
the rails and straps off the die edge, so that the only supply pins are the
M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Eight tile outlines of 119.34 × 59.67 um
     - 56,968.1 um²
   * - Ten SRAMs
     - 12,267.3 um²
   * - Cells of the synthesized netlist (26,672 cells, 7,303 flip-flops)
     - 3,876.7 um²
   * - Placed area
     - 73,112.1 um²
   * - Core area at 54%
     - 135,392.8 um²
   * - Core
     - 636.66 × 212.22 um (135,112.0 um², 54.1%)
   * - Die
     - 638.82 × 214.38 um
   * - Channel inside a tile pair
     - 4.968 um
   * - Central column (636.66 − 4 × 119.34 − 2 × 4.968)
     - 149.364 um
   * - Spine (212.22 − 2 × 59.67)
     - 92.88 um

The table derives the core from the first synthesis of the top, and the
core is the same at RTL freeze. The floorplan keeps that core
(``core_outline`` in the top's settings), because sign-off holds the die
area to the outline of RTL freeze, and prints beside it the outline that
the present synthesis would give. The present synthesis (27,936 cells,
7,817 flip-flops, 4,139.2 um²) places 73,374.7 um², or 54.3% of the core,
and would give a core of 638.28 × 212.76 um.

The column width hardly depends on the tile size. With a 2:1 tile of area
*A* it is about 151 um less twice the pair channel, because the core width
grows with the square root of 8\ *A* as the tile width does. The floorplan
stops when the column leaves less than 24 um for the channels of the north
band.

Tiles
~~~~~

Tiles 0 to 3 form the north row from west to east in orientation R0, so that
their port edge faces south onto the spine. Tiles 4 to 7 form the south row,
mirrored (MX), with their port edge facing north. The column splits each row
into a west and an east pair, and the broadcast arm on each side of the
column feeds the four tiles of its pair of pairs: the west arm tiles 0, 1, 4
and 5, the east arm tiles 2, 3, 6 and 7. The placer moves each macro, tile
or SRAM, onto the routing tracks by less than a track, so the places in the
tables below, which are those of the final layout, differ from the computed
ones by up to 0.072 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - u_tile0, u_tile1, u_tile2, u_tile3
     - R0
     - (1.152, 153.63), (125.424, 153.63), (394.128, 153.63), (518.40, 153.63)
   * - u_tile4, u_tile5, u_tile6, u_tile7
     - MX
     - (1.152, 1.08), (125.424, 1.08), (394.128, 1.08), (518.40, 1.08)

Central column
~~~~~~~~~~~~~~

The SRAMs cannot be rotated, and their pins lie on the west edge in R0 and
on the east edge in MY. They stand in two bands of 84 um, one against the
north edge and one against the south edge, with a waist of 43.7 um between
them at the height of the spine.

The north band holds the activation and weight banks with their read-data
pins at the bottom. The two activation banks face a shared centre channel,
where the broadcast source registers are placed, and each weight bank faces
the channel beside its activation bank. The backs of the weight banks stand
1.08 um inside the column edges. The channels share what the four macros
leave of the column: 149.364 − 2 × 1.08 − 2 × 33.25 − 2 × 16.72 = 47.264 um,
of which each side channel takes 11.772 um and the centre channel 23.72 um.
The band starts at 129.06 um, so the lower 24.6 um of the 36.8 um of
read-data pins lie within the spine.

The south band holds the adapter stack (``u_adp_ram0`` below
``u_adp_ram1``) and the weight-scale stack on the west side, facing east,
and the result bank and the activation-scale bank on the east side, facing
west. The fill and drain logic lies between them, above the fill and result
pins. The activation-scale bank stands at the top of the band, next to the
waist, because its read data go to the broadcast source.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - u_wgt_ram0
     - fakeram_256x128
     - MY
     - (245.808, 129.072)
     - west side channel
   * - u_act_ram0
     - fakeram7_256x256
     - MY
     - (274.30, 129.072)
     - centre channel
   * - u_act_ram1
     - fakeram7_256x256
     - R0
     - (331.27, 129.072)
     - centre channel
   * - u_wgt_ram1
     - fakeram_256x128
     - R0
     - (376.292, 129.072)
     - east side channel
   * - u_adp_ram0, u_adp_ram1
     - fakeram_256x64
     - MY
     - (245.808, 1.104), (245.808, 43.20)
     - channel to the weight-scale stack
   * - u_wsc_ram0, u_wsc_ram1
     - fakeram7_256x32
     - MY
     - (274.30, 1.104), (274.30, 43.20)
     - fill and drain logic
   * - u_asc_ram
     - fakeram7_128x64
     - R0
     - (347.80, 63.744)
     - fill and drain logic
   * - u_res_ram
     - fakeram_256x128
     - R0
     - (376.292, 1.104)
     - fill and drain logic

Keep-outs and regions
~~~~~~~~~~~~~~~~~~~~~

The channel inside each tile pair and the 1.08-um slits between the tiles
and the backs of the column's macros are placement blockages. Rows are cut
1 um around every macro, and row pieces shorter than 5 um are dropped, so
that no row is left inside a keep-out and every row piece has taps.

Two groups of cells are held in regions:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Box (um)
   * - ring node
     - ``u_ring``
     - west end of the spine, 20 um wide: (1.08, 60.75) to (21.08, 153.63)
   * - job control
     - ``u_job``
     - the waist of the column: (244.728, 85.32) to (394.092, 129.06)

The job registers feed the sequencer, the drain and all eight tiles, so they
are held in the middle of the die. Only their copy from the shadow registers
of the ring node crosses the west arm, and that path is a crossing with a
bound of one core period. Regions for the arms were tried and dropped,
because the placer then kept every other cell out of the arms and the
broadcast paths took detours (worst slack −1.5 ns).

Pins
~~~~

Signal pins are on M5 along the south edge and on M4 along the west edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place (um)
   * - ``core_clk``
     - south
     - 319.41, the middle of the column, where the clock trunk starts
   * - ``fill_ready``, ``core_rst_n``, ``res_valid``
     - south
     - 319.91 to 321.41, side by side
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 321.41 to 329.41
   * - ``fill_valid``, ``fill_kind``, ``fill_data``
     - south
     - 282.66 to 318.91, under the fill logic
   * - ``res_ready``, ``res_last``, ``res_data``
     - south
     - 329.41 to 376.29, next to the result bank
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]``
     - west
     - 60.75 to 153.63, the height of the spine

``core_rst_n`` gates ``fill_ready`` and ``res_valid`` combinationally, and the
path from the reset pin to either output has only 276 ps of the port budgets
(1,111 − 35 − 300 − 500), so the three pins stand together.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows of the top's cells
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps outside the macros, VSS and VDD 0.072 um apart
     - 0.12 um
     - 5.4 um
   * - M5 over each SRAM
     - vertical straps that pick up the SRAM's M4 supply bars
     - 0.12 um
     - 2.16 um
   * - M6
     - horizontal straps, 0.096 um apart, also over the SRAMs
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps, 0.64 um apart, over the whole core and the tiles
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal straps, 1.6 um apart
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical straps, 1.6 um apart, the supply pins of the top
     - 1.6 um
     - 10.8 um

The tiles' M6 straps are joined from the M7 straps, which cross each tile
every 10.8 um for each net, inside the 20 um that the tile's grid needs. The
vias between M6 and M7 have a cut pitch of 0.078 um and those between M8 and
M9 one of 0.114 um, because the generator's default via arrays place the cuts
closer than the spacing rules allow.

The top's share of the static-drop budget is 2% of 0.7 V, or 14 mV per rail.
The unit draws about 375 mW at TT: 280 mW in the tiles, 30 mW in the SRAMs
and about 65 mW in the top's cells, taken at the tiles' power per cell area.
That is 536 mA, or 4.0 uA/um² over the core. Each M9 strap collects the
current of a 10.8-um stripe, 43 uA/um, and has 0.25 ohm/um (0.4 ohm a
square at 1.6 um). With feed points every 50 um along each strap, which
stands for a bump pitch not yet fixed by the SoC, it drops 43 uA/um × 0.25
ohm/um × (50 um)² / 8 = 3.4 mV. The M8 straps carry the current across, so
the rest of the budget covers the stacks down to M7 and M6.

The first routed top had M5 and M6 straps every 10.8 um and dropped 2.41% on
VDD and 2.56% on VSS, worst in the dense logic of the column's waist beside
u_asc_ram. On that layout, with the same power map and feed points, a tenth
of the resistance on M8 and M9 took the drop to 2.05%, on the rails to
1.75%, and on M5 to M7 with the vias from M2 up to 1.25%. Rebuilt there with
M5 and M6 straps every 5.4 um, the grid dropped 1.47%, and with M7 at 5.4 um
as well 1.37%, so the M5 and M6 pitch was halved and M7 kept.

In the channels beside the SRAMs the M5 pairs fall just outside the rows or
are cut by the SRAM halos, and on release 1.2 a row end between
``u_adp_ram1`` and ``u_wsc_ram1`` hung 4.7 to 5.0 um from its only via stack.
Two clock buffers on it set the top's worst VDD point (10.05 mV, 1.44%),
about half of it along the M1 and M2 rail. Every row end beside an SRAM that
lies more than half a pitch from its row's nearest pair now gets a pair of
its own just inside the row, seven on this floorplan, so that no rail point
lies more than 2.89 um from a stack.

Floorplan check
~~~~~~~~~~~~~~~

CI builds the top's floorplan and power grid on the abstract of its own
placed tile, which has the routed tile's outline and pins, and runs the
floorplan check on that power grid (``make check-floorplan-unit-ci``). The
check covers the outline and utilization, the keep-outs and macro halos, the
count of tiles and SRAMs, their orientations and places inside the core
without overlaps, and it requires the pins of every tile to face the spine
and those of every SRAM to face the middle of the column. It also checks the
port sides, the width of each plain channel between neighbouring tiles of a
row against the specification's limit, the signal layers against M7 and the
straps against the layers of the table above. The scan chains are stitched
after global placement, so they are checked only on the placed top
(``make check-floorplan-unit``).

Placement
~~~~~~~~~

Tiles and SRAMs are fixed before placement. Each register of the two
broadcast arms is then put halfway between the middle of the die, where the
broadcast sources stand, and the middle of the tile pins that it drives, and
held there through global placement. The wire from the column to the
repeater and the wire from the repeater to its four tiles then share the
distance, and neither exceeds the reach of one period. Left to the placer,
the repeaters gather in the column, next to their sources.

Global placement is timing-driven with a target density of 0.60. It weights
the late nets but keeps none of the buffers that it tries on the way, which
were half the top's placed cells when it kept them (see Cell census). The
spare cells are placed next (Spare cells), the scan chains are stitched,
every port gets a buffer, and the design rules are repaired. The layout
tool's own crosstalk cures are turned off in every repair of both levels,
since no limit asks for them and sign-off times without crosstalk. On the
release 1.1 top they were 13,242 of the 18,407 buffers of this repair, at 33
to 46 um along the buses. Setup is repaired at this stage already, because
most paths of the top cross an arm or a tile row and the buffers of the rule
repair are too weak for such distances. Detailed placement follows. Signals
route on M2 to M7, and clock nets that reach no register on M4 to M7. Before
routing, signal wires are estimated as M4 and M5, where the router puts the
long nets that the repair buffers, and clock wires as M5.

Scan
~~~~

The top has nine chains. The flip-flops of ``core_clk`` are cut into eight
strips from west to east, and the strips go to chains 0, 4, 1, 5, 2, 6, 3
and 7 in that order, so that each strip lies near the tile of its chain.
The RTL feeds tile *k* from ``scan_in[k]`` and joins the tile's four chains
in order, so the layout keeps those connections. The top's flip-flops of
chain *k* follow the tile's ``scan_out[3]``, walked from the north end of
their strip down to ``scan_out[k]`` on the south edge. Chain 8 holds the
85 flip-flops of ``ring_clk`` and starts and ends on the west edge. Each
core chain holds 973 or 974 of the top's 7,781 flip-flops on ``core_clk``
(chain 7 holds 969) and the four chains of its tile, spare flops included.
The six flip-flops of the reset synchronizers are left out, since they
reset asynchronously.

Once the clock tree stands, the top's part of each chain is ordered again
by clock leaf, as the tile's chains are (Tile, Scan), and so is the ring
chain. The tiles' chains, the chain ends and the length of every chain
stay as stitched. The leaves go to the chains in strips from west to east
and are split only at a strip edge. Each chain takes the nearest leaf next,
a step to a leaf that is clocked later at FF is priced at 5 um a ps, and
within a leaf the nearest flip-flop comes next. The two stages of a
synchronizer stay together, and a buffer or inverter that repair had put on
an old hop is removed once it drives nothing. The walk along a chain follows
buffers and inverters up to 12 deep and takes a scan input only at even
parity, because the placement's repair can hang a scan hop behind the
register's own functional inverter and an inverter of its own, or deep in a
functional buffer tree. The output nets of the stream registers
are dont_touch (Clock tree), so a scan hop from one of them into another
register could not be padded for hold. Such a scan input gets a ``BUFx2``
of its own (``stream_scan``), whose net repair can pad.

Clock tree
~~~~~~~~~~

The eight root gates ``u_tile_cg0`` to ``u_tile_cg7`` are placed in one row
four rows above the ``core_clk`` pin, in the west-to-east order of their
tiles, and fixed, so that every tile branch leaves the root at once. The
top's own 30 gates (specification, clocks, resets and test) are left where
placement puts them, beside their registers, and become leaves of the top's
tree; the two job gates of the spine arms among them too. In the root row
they made the tiles' latest clock pin 39 ps later (run record of release
1.3). The SRAM clock pins leave the clock net before the tree is built,
because the builder would put them on a macro tree ahead of the registers
that read them. Each then gets a leaf buffer of its own beside the leaf
buffer whose registers lie nearest its pin, on the same parent net, and the
stage stops if any SRAM's clock pin is then reached through anything but
buffers and inverters from the port.

The tree is built twice. The builder balances the top's registers against
the tiles' pins by the clock-tree arcs of the tiles' views, and with most of
the top's registers behind a gate it made the top's branches the latest and
put their mean about 50 ps later than the balance below wants. A first tree
of the whole design therefore only gives the tiles their branches. The
top's sinks then leave it, every cell that no longer reaches a tile gate
goes, and the rest leaves the port under names of its own (``tile_``)
while a second tree is built for the top's sinks alone, at 233 to 273 ps.
The tiles' tree then joins the port again.

The spare gates leave the clock nets before either tree is built. A spare
gate's flops lie all over the core, and with the gate on the net the
builder balanced the tile pins and the top's registers to that branch: the
latest tile pin came to 302 ps by the placement estimate, against 262 ps
without it, and flat skew to 135 ps at SS. Once both trees stand, each
spare gate joins the net below its clock's root buffer and gets a tree of
its own (``clock_tree_synthesis -clk_nets``).

A balance step after the tree puts a delay cell (BUFx4) ahead of every tile
pin that is more than 10 ps earlier than the latest one, and, in up to
eight rounds, below the top's root buffer ahead of each of the top's
branches while the top's registers are more than 10 ps earlier than the
latest tile pin plus the tile's insertion less a lead. Up to release 1.5
the insertion was a constant of 150 ps with a lead of 34 ps. Since the
closure of release 1.5 the insertion comes from the tile's views (the mean
late arrival at its registers at SS, 172.1 ps on the closure tile), so that
a change of the tile's tree moves the top's target with it (design review
R26), and the lead is 59.8 ps: on the release 1.5 tile the views give
175.8 ps, and 175.8 − 59.8 = 150 − 34 keeps the target that the release
1.5 layout was built to. On the release 1.6 layout the flat clock check
reads the top's registers at a mean of 381.7 ps at SS and the tiles' at
405.9 to 410.3 ps. The integration notes list its insertion and skew at
each corner (Clocks).

The delay cells take about 40 ps each at SS, and the wires to the tile pins
are estimated, so on the extracted wires the tiles' registers lay up to
40 ps apart. The route stage therefore balances the tile pins again, twice:
on the extracted wires before its last repair, and on the final wires with
one more routing pass of the changed nets. Each pin tries up to two delay
cells beside the pin, the last of eight sizes, with four sizes of the leaf
buffer that drives it, and keeps the choice that brings its registers
nearest the latest of the tiles' earliest choices at SS. A tile's registers
follow its pin by the tile view's clock tree path, which grows with the slew
at the pin by about 0.3 ps a ps, so the choice is judged by the pin's
arrival and that path at the pin's slew. Each pass of detailed routing
that leaves violations is followed by up to two rounds in which the nets
named in the violations lose their wires and are routed again with the
others standing; the release 1.5 layout needed none.

The top's registers stay about 25 ps ahead of the tiles' at SS, and the
registers of the stream outputs have a branch of their own, because design
review S3 counts the result and ``fill_ready`` outputs from the edge at the
``core_clk`` port (1,111 − 35 − 555 = 521 ps for the results) while flat
timing holds them at FF against the mean arrival over every register of the
unit, which is a tile register's. The two pull against each other. The tile
registers are reached through up to 400 um of trunk, the top's mostly
through cells, and a short cell stage doubles its delay from FF to SS where
a stage that drives a long wire grows about 1.5 times. A delay cell on an
output costs about 2.3 times its FF delay at SS.

The 131 stream registers therefore leave the tree once it stands. Each
output leaves its register through one gate and one port buffer of fixed
size beside the pin (``INVx4`` for the results, ``NOR2x2`` for the reset gate
of ``res_valid`` and ``fill_ready``, ``BUFx6f`` at the pin, which the route
stage may trade for a slower one, below), and repair leaves
these cells and nets alone. A gate that also drives the core's logic gets a
copy that drives the port buffer alone, which 129 of the results need.
Synthesis can write a handshake's reset gate as an AND2 of the reset and
the inverted register (``fill_ready`` on this layout). The stage rewrites
it as a NOR2 of the register and the reset, with an inverter of its own on
the reset beside the gate, so that the register drives the gate itself. The
registers hang on a branch from the root buffer's net: delay cells at its
head, four ``BUFx16f`` stages at points counted from the ``core_clk`` pin in
the central column with about 500 um of wire between them, and leaf buffers
sized to strips of up to 24 registers. The clock-tree stage puts in three
``BUFx4`` delay cells, and the route stage counts them again on the
extracted wires and once more on the final wires, because the placement
estimate puts the branch about 30 ps late at SS and the wires of new delay
cells are only estimated until they are routed. It tries every count within
two of the present one, each with one of eight cells last, and keeps the one
that leaves the outputs' hold at FF and S3 at SS the most over their aims.
Up to release 1.5 the hold was read by the flow's constraints with an
aim of −14 ps, calibrated to flat timing on one layout. Since the closure of
release 1.5 the tune reads it against flat timing's reference itself
(below), with aims of 2 ps of flat hold and 12 ps of S3, and then each
output still under 3 ps takes a slower port buffer (``BUFx5``, ``BUFx4f``
and so on, eight in all), the first that brings its hold to 3 ps while its
own S3 stays at 12 ps, else the best of the two. On the release 1.6 layout
both passes kept three cells at the branch's head, the last a ``BUFx4`` of
the R flavour, and the pass on the final wires changed 7 of the 131 port
buffers. The result registers are clocked at 370.7 to 378.4 ps at SS and
243.6 to 249.2 ps at FF.

A stream register's scan hop to a register that is not a stream register
goes through a buffer of its own, so that repair can pad its hold while the
register's output net stays untouched. That buffer now stands beside the
register: at the load, as before, it left a 170 um hop on the output of
``u_drain.data[91]`` (25 fF, 85.5 ps at SS) and took 19 ps of S3 on the
first closure layout.

Sign-off and the flow count the ports from the register at the top's own
mean. On the release 1.6 layout the late clock arrival of flat timing's
reference register comes 27.6 ps after that register's at SS and 27.1 ps
after it at FF. Once the tree stands, the flow constraints let every core
input arrive 30 ps later for setup, and they hold the stream outputs 48 ps
and the scan outputs 20 ps longer than their budgets ask, on top of the
flow's hold margin. The inputs keep their hold from the top's mean, because
sign-off checks it there and it is the earlier reference, and
``core_rst_n`` keeps it too (Reset timing). Taken from the flat reference,
the inputs' hold left 37 fill inputs 3.2 ps short of sign-off's at FF on
release 1.1. The budgets counted from the clock port are the design
review's own, so the flow's S3 figure equals the flat one.

Flat timing's reference at FF is computed in the flow from the tiles'
views: the late arrival averaged over every register of the unit, each
tile's 7,214 registers at the late arrival of its clock pin plus the tile's
mean late insertion at FF, and the top's own registers at theirs (the SRAMs,
clock gates and spare flops left out), plus a lag of 4.0 ps. The lag is
what flat timing showed beyond that mean on the closure layout of release
1.5: the views are written from an ideal clock pin, while the tiles' pins
see the top's slew, and flat timing takes one register near the mean. On
the release 1.6 layout the mean is 264.7 ps and flat timing's reference
pin 268.0 ps, a lag of 3.3 ps. The stream tune and the route stage's
reset pads read hold against this reference, and the final report of the
top gives it for every stream output in a session of FF alone
(``reports/final_stream_outputs.txt``, written by
``flow/unit_stream_report.tcl``, and the line ``FF stream_hold_flat_ps`` of
the final summary). The summary's own hold figures leave the register paths
to the stream outputs to that report, so the flow's final report reads
clean where flat timing is clean. On the release 1.6 layout it reads
+0.9 ps there against +1.7 ps in flat timing. The offsets of the flow's
constraints stay for repair, and the differences that remain are listed in
the integration notes.

Reset timing
~~~~~~~~~~~~

``core_rst_n`` and ``ring_rst_n`` arrive in the flow exactly as in
sign-off, so repair sees both stages of ``u_core_rst_sync`` and of the ring
node's reset synchronizers as sign-off does. Up to release 1.4 the flow held
``core_rst_n`` 25 ps later than sign-off after the tree, to match the
stream outputs' hold offset on its port-to-port path. At the synchronizers
that hid 25 ps, and sign-off found the removal at the first stage of
``u_core_rst_sync`` met by 0.2 ps at FF on release 1.3. Release 1.4 opened
it with a delay cell placed by hand on the routed top. No delay cell is
placed by hand now.

The path from ``core_rst_n`` through the handshake gates to ``res_valid``
and ``fill_ready`` (design review R5 and R27) has flat timing's reference
at both ends: flat timing launches it at the reference pin's early arrival
and requires it after that pin's late arrival plus the hold uncertainty. At
FF the path's own delay from the port must therefore be at least

   requirement = (late − early arrival of the reference) + 8 ps uncertainty

which is 37.5 + 8 = 45.5 ps in flat timing of the release 1.6 layout (230.5
and 268.0 ps at ``u_tile1/u_adapter.current_a[78]``). With the routed margin
of 10 ps the plan asked for a minimum delay with ``-ignore_clock_latency``
of about 57 ps. On the first closure layout that form held nothing: the
flow's timer counts the reference pin's arrival into the input's external
delay (207.5 ps at FF) even with ``-ignore_clock_latency``, and adds the
outputs' offset to the requirement, so the flow read the path at +141.6 ps
while flat timing read −8.5 ps at both outputs. Without a constraint the
outputs' offset asked the path for some 80 ps, and repair's buffers took its
setup at SS to 5 ps.

The flow therefore takes the offset off the path with a minimum delay of
0 ps (which holds nothing by itself) and pads the path by measurement: on
the extracted wires, after the stream tune and again on the final wires, the
route stage reads the reference's late and early arrival at FF from the
tiles' views (as the stream tune does), and puts delay cells (``BUFx2``, R
flavour, up to four) ahead of each handshake gate's reset input until the
path's delay from the port reaches the requirement plus 5 ps. On the release
1.6 layout the route stage reads the requirement as 37.7 + 8 = 45.7 ps and
the pad's target as 50.7 ps, and it placed two delay cells on each path on
the extracted wires. Repair after them resized the two of ``res_valid`` to a
``BUFx2`` and a ``BUFx6f`` of the L flavour, and the paths have 55.7 ps
(``res_valid``) and 61.7 ps (``fill_ready``, whose rewritten reset gate adds
its own inverter, Clock tree). Flat timing holds both, by at least 12.2 ps
at FF (``make stream-table``). The setup of the path at SS keeps +6.8 ps by
the flow, whose inputs arrive 30 ps later than sign-off's, and recovery and
removal at the synchronizers are unchanged by the pads, which stand after
the branch to them. The figure is derived again on every layout, since the
reference moves with the tiles' insertion.

The register path to ``res_valid`` is held by the output's own port
buffer: ``res_valid`` takes a ``BUFx4f`` in place of the ``BUFx6f`` (stream
tune above) and reads +2.8 ps in shift and +1.7 ps in func in flat timing.
No port buffer of the eight brings it to the tune's 3 ps while its S3 stays
at 12 ps.

Placement results
~~~~~~~~~~~~~~~~~

The figures are from the placement of ``make signoff`` at commit 45145c4
(``make report-unit``), at SS with ideal clocks and estimated wires. The
tiles are timed by the Liberty model of the routed tile and the SRAMs by
their typical-only model with a 10% derate, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells (with port buffers and repairs, without taps)
     - 32,603
   * - Cell area
     - 5,295.8 um²
   * - Utilization (cells, SRAMs and tiles over the core)
     - 55.2%
   * - LVT share of the cells
     - 2.2%
   * - Worst negative setup slack, all paths
     - none (0.0 ps)
   * - Worst hold slack at the placement
     - +4.6 ps

Release 1.2 placed 35,038 cells with 3.0% in LVT, release 1.1 45,142 with
6.1%; the crosstalk cures that
the flow now leaves out account for the difference. Release 1.0 placed
45,371 cells, and the placement of the layout of 06:58, which kept the
placer's trial buffers, had 60,301 (Cell census).

Cell census
~~~~~~~~~~~

``make census-tile`` and ``make census-unit`` count the placed cells of a
level by class, at any stage (``CENSUS_STAGE``), and the top's repair
buffers by the net group of the driver that they serve. Placed cells are all
instances but taps, end caps, fill, tiles and SRAMs, as sign-off counts
them. The spare cells are a class of their own (Spare cells), and the
top's ``stream_scan`` buffers count with the hold buffers. The figures
below are from the final layouts of the release 1.6 build.

.. list-table::
   :header-rows: 1

   * - Class
     - ``lra_tile``
     - ``lra_unit``
   * - Logic from synthesis, and rebuilt by setup repair
     - 13,363
     - 20,072
   * - Tie cells
     - 0
     - 12
   * - Flip-flops
     - 7,214
     - 7,817
   * - Clock gates
     - 76
     - 38
   * - Clock tree
     - 403
     - 664
   * - Hold buffers (the top's with 128 stream scan buffers and 4 reset pads)
     - 1,305
     - 2,944
   * - Port buffers, the stream gates' copies, and a rewritten reset gate
       with its inverter
     - 671
     - 611
   * - Repair buffers
     - 702
     - 6,566
   * - Spare cells
     - 113
     - 772
   * - Placed cells
     - 23,847
     - 39,496

The requirements estimate about 206,000 placed cells for the unit, 24,000
for each tile and 14,000 for the top. The flat design holds 8 × 23,847 +
39,496 = 230,272 placed cells, of which 8 × 113 + 772 = 1,676 are spares,
against the aim of 237,000. The tile holds 32 lanes, the most that the
requirements accept. The top's own logic is larger than planned because of
the 2,048-bit u store and the fill holding registers, and its repair
buffers serve nets that cross a tile row or an arm. Most of its hold
buffers stand on the SRAMs' inputs (Hold buffers of the top).

The top's repair buffers by net group, on the final layout, are below. Far
is the distance from the driver to its farthest load, and spacing that
distance over the stages on the way.

.. list-table::
   :header-rows: 1

   * - Net group
     - Nets
     - Buffers
     - Far (um)
     - Spacing (um)
   * - Tile results to the drain
     - 894
     - 1,892
     - 403
     - 134
   * - Activation arms, repeaters to tiles
     - 542
     - 945
     - 238
     - 119
   * - Activation arms, column to repeaters
     - 280
     - 282
     - 212
     - 106
   * - Weight bus, repeaters to tiles
     - 272
     - 475
     - 237
     - 118
   * - Weight bus, column to repeaters
     - 144
     - 155
     - 226
     - 75
   * - Adapter bus
     - 80
     - 347
     - 419
     - 140
   * - Tile A·x and credits
     - 270
     - 547
     - 423
     - 106
   * - Job settings to the tiles
     - 11
     - 72
     - 391
     - 56
   * - ``scan_en`` tree
     - 1
     - 239
     - 437
     - 44
   * - ``test_mode`` tree
     - 1
     - 11
     - 419
     - 60
   * - Core reset tree
     - 2
     - 31
     - 413
     - 52
   * - Ring reset tree
     - 1
     - 1
     - 16
     - 8
   * - Scan chains
     - 20
     - 30
     - 410
     - 137
   * - Other
     - 1,016
     - 1,539
     - 231
     - 116

Timing-driven global placement used to keep the buffers that it tries
between its rounds: 28,561 ``BUFx2`` and ``BUFx3`` cells every 25 to 35 um,
in a placement of release 1.0. Placement now keeps none, and the repair
before routing prices long nets as M4 and M5. In release 1.1 the repairs
still left 18,443 repeaters about 30 to 46 um apart, 13,242 of them
crosstalk cures of the layout tool's, which the flow now turns off. The
placement stage inserts about 5,000 buffers for slew and load, and setup
repair on the global routes adds about 1,300. Keeping the long nets to M6
and M7, or to M4 to M7, left the detailed route with shorts on M6, which
over the tiles is their own strap layer (run record of the area and power
recovery).

Hold buffers of the top
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_causes.tcl`` sorts the hold buffers of a layout by cause.
It reads a stage's DEF at FF, where hold repair puts its buffers, with the
stage's SPEF or else the placement estimate, and takes each buffer by the
worst hold path through it. The causes are:

* paths that start at a reset port or a reset synchronizer;
* paths from an input port or into an output port;
* paths into or out of SRAM pins and tile pins, with the scan hops out of
  a tile counted apart;
* paths into the enable of a clock gate;
* scan hops inside one clock leaf, across leaves behind one gate, and
  across gated branches;
* data paths between registers behind one gate, and across gates;
* any other path.

Buffers on no constrained path are counted apart.

The report gives each cause with its largest groups and their launch and
capture arrival, and the clock arrival of the registers behind each gate.
A file beside it lists every buffer with its path and slack.

The placement's stitch orders the chains by place alone, so many scan hops
join registers behind different gates, whose branches lie up to 40 ps apart,
and each such hop takes hold buffers (3,862 of the top's 8,310 on release
1.3). The flow therefore orders the chains by clock leaf after the tree
(Scan) and moves no gate and no SRAM clock pin. Moving the SRAM clock pins
as well took S3 and flat hold below zero, and moving the clock gates too put
flat skew at SS over its limit of 100 ps (run record of release 1.5).
Balancing each SRAM clock pin to its writers by the size of its leaf buffer
left the SRAMs 10 to 80 ps after their writers, and by the net above it as
well moved the top's registers after their balance and cost flat hold and S3
(run record of the closure). The aim is at most 5,000 hold buffers in the
top, so that the flat design with its spare cells stays at or below 237,000
placed cells.

On the release 1.6 layout the top holds 2,812 hold buffers (``make
hold-causes``), all of them on constrained paths:

.. list-table::
   :header-rows: 1

   * - Cause
     - Hold buffers
   * - Into SRAM pins
     - 2,014
   * - Input ports (419 on ``fill_data``)
     - 428
   * - Data across gates
     - 203
   * - Scan hops across gated branches
     - 155
   * - Resets
     - 8
   * - Scan hops across leaves
     - 2
   * - Into tile pins
     - 1
   * - Data behind one gate
     - 1
   * - All
     - 2,812

The SRAMs are clocked after the registers that write them, so their inputs
hold most of the buffers: 785 stand on the write data of ``u_act_ram1``,
whose clock pin comes 20.9 ps after its writers at FF, and 362 on that of
``u_wgt_ram1``, 32.9 ps after its writers. Of the data paths across gates,
190 run from the second spare beat of the weight-scale holding register
into its first, whose registers are clocked 16.2 ps later. The count is
within the aim of 5,000.

Hold buffers of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-causes-tile`` sorts the tile's hold buffers with the same
script. On the release 1.5 tile (2,665 buffers) the causes were the data
paths across gates (1,451, most of them from the adapter's word registers
into its current and side registers), the input ports (1,032, mostly
``act_data`` at its 0 ps budget) and scan hops across gated branches (179).
Three causes stood behind them:

* the word gates' branches were clocked 2 to 8 ps ahead of the capture
  branches at FF, so their direct register-to-register paths fell inside
  the 15 ps margin (Tile, Clock tree, for the balance by gate size);
* the round of hold repair on the global routes aimed 15 ps again and took
  a whole buffer for every end that the new estimate put a fraction of a ps
  under it: 549 buffers for 330 ends that all met 10 ps;
* the round on the extracted wires, with no end under its 10 ps, padded
  869 ends that met it "for coupling and variation" by the layout tool's
  own estimate, with 360 buffers. Sign-off times without coupling.

The clock-tree stage still aims 15 ps, and the two later rounds now mend
only the ends under 10 ps and keep nothing in hand at the others (the
layout tool's option is set in its hook, ``tools/hooks/hold_repair.tcl``).
On one placement with the spare gate's new enable, the counts were:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Flow
     - Hold buffers
     - Flow's hold at FF, setup at SS
   * - Release 1.5 flow
     - 2,332
     - +15.5 ps, +48.3 ps
   * - Routed round mends only the misses
     - 1,972
     - +13.2 ps, +48.4 ps
   * - and branch balance by a delay cell
     - 1,590
     - +12.4 ps, +48.5 ps
   * - and the global-route round at 10 ps mending only the misses
     - 1,295
     - +12.1 ps, +47.4 ps
   * - balance by gate size instead of a delay cell (closure)
     - 1,305
     - +12.8 ps, +59.9 ps

On the closure tile the 1,305 buffers are 1,089 on input ports, 85 on data
across gates and 131 on scan hops, against the aim of 1,600. The input
ports' share rests on the 0 ps hold budget of the activation data: in flat
timing of the closure layout the earliest activation data reach the tile
pins 42.8 ps after the tile's mean early register arrival at FF (the weight
data 51.5 ps against a budget of 17 ps, the adapter data 94.4 ps against
53 ps), so every budget holds against the new launch (design review R26),
with room that the budgets do not use.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later change can be
made in metal only. They are not in the RTL. A flow stage places them after
global placement, at points derived from the rows, and they stay in the
base layers from then on.

Clusters
~~~~~~~~

A cluster holds 14 cells of the ``_ASAP7_75t_R`` library:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2``
     - NAND2x1
     - 2
   * - ``nor2``
     - NOR2x1
     - 2
   * - ``inv``
     - INVx1
     - 2
   * - ``aoi22``
     - AOI22x1
     - 1
   * - ``oai22``
     - OAI22x1
     - 1
   * - ``ao22``
     - AO22x1
     - 1
   * - ``xor2``
     - XOR2x1
     - 1
   * - ``buf``
     - BUFx2
     - 1
   * - ``sdfh``
     - SDFHx1
     - 1
   * - ``tielo``
     - TIELOx1
     - 1
   * - ``tiehi``
     - TIEHIx1
     - 1

The cells stand in two rows of about equal width, widest first, in a
footprint of 2.97 × 0.54 um. Each is named ``spare_cNN_KIND``, with ``_0``
and ``_1`` after the kinds that come in pairs. Every input of the cluster
is tied low by its TIELOx1 on the net ``spare_cNN_low``, the flop's D among
them, and every output is left open. The TIEHIx1 is left open too, for a
change that needs a constant one. The flop's SE is on ``scan_en``, its CLK
on the spare gate of its clock, and its SI is left to the scan stitch.

Spare gates
~~~~~~~~~~~

Each clock that has clusters gets one spare gate, ``spare_gate_CLOCK``, an
ICGx2_ASAP7_75t_R, which is the cell behind the clock-gate wrapper
``lra_clock_gate``. Both its ENA and its SE are on ``test_mode``, with no
tie cell, its CLK is on the net of the clock port, and its GCLK drives the
net ``spare_gate_CLOCK_clock``, which clocks every spare flop of that clock.
The gate stands at the free place nearest the middle of the clock's
clusters. The gate is open exactly while ``test_mode`` is 1: in functional
mode the gated clock stays low, so the spare flops and the buffers behind
the gate draw no clock power in operation, and in test mode the spare flops
shift. Up to release 1.5 the ENA was tied low by a TIELOx1 of its own. The
logic is the same, but sign-off's timer reads a gate whose functional
enable is a tie-low constant as a constant clock in shift mode too, so each
spare flop read as unclocked and the scan input after it was timed in no
mode (8 in the tile, 16 in the top), which left ``constrained`` open on a
``tool:`` row. With the enable on ``test_mode`` sign-off times the spare
flops in shift: ``constrained`` passes at both levels (run record of the
closure). The integration notes say how a metal-only change brings a spare
flop into function. The tile has
one spare gate, on ``core_clk``, and the top two, on ``core_clk`` and
``ring_clk``.

Grid and reach
~~~~~~~~~~~~~~

Reach is the Manhattan distance from the centre of a placed standard cell
to the centre of the nearest cluster that holds every kind. Its limit is
30 um in the tile and 40 um in the top. A cluster lands at the nearest
place on the site grid where its footprint is free, so the spare stage aims
0.5 um inside the tile's figure and 1.5 um inside the top's, at 29.5 and
38.5 um.

The tile's eight clusters stand at the centres of the eight cells of a
4 × 2 grid over its core of 117.18 × 57.51 um. A cell is 29.30 × 28.76 um,
so no point of it lies farther than 14.65 + 14.38 = 29.03 um from its
centre.

In the top the lattice covers the spine between the tile rows, whose edges
the stage takes from the tile instances: 60.75 to 153.63 um, or 92.88 um.
Two rows of clusters stand a quarter of that height, *q* = 23.22 um, inside
the edges (at 83.97 and 130.41 um), and each reaches the half of the spine
on its side. A point of the spine then lies at most *q* from a row and half
a column pitch *P* from a column, so *q* + *P*/2 must stay within 38.5 um,
or *P* within 2 × (38.5 − 23.22) = 30.56 um. The columns share the core
width of 636.66 um evenly, ceil(636.66 / 30.56) = 21 of them at
*P* = 30.32 um, so the lattice holds 42 clusters on ``core_clk``. One more
cluster, on ``ring_clk``, stands in the middle of the ring node's region
(11.08, 107.19 um).

The stage then samples the free row area, every 1 um in the tile and every
2 um in the top, along the middle of every second row, leaving out tiles,
SRAMs, keep-outs and fixed cells. While a sample lies farther than the aimed
reach from every cluster, it draws candidates from all samples and from
those still out of reach, takes the 20 that would reach the most such
samples, judges each at the place where its footprint lands on the site
grid, and adds a cluster on ``core_clk`` at the landing that reaches the
most. Candidates are drawn from the samples out of reach as well because a
fixed stride over all samples can step over a narrow channel on every row. In the top this brings clusters into the north-band channels
beside the column's macros and into the fill and drain logic south of the
spine, which the lattice leaves out of reach. The stage stops with an error
when no landing that it tries reaches a sample still out of reach, or when
more than 16 clusters in the tile or 40 in the top would be added.

The clusters are placed over the global placement, and detailed placement
then moves the other cells out of their way. The tile's spare stage places
8 × 14 + 1 = 113 cells, the spare gate among them, when the grid reaches
every sample. The tree builder groups the sinks of a net within 25 um, and
the spare flops stand about 30 um apart, so each normally takes a leaf
buffer of its own, which the census counts with the clock tree.

Chains, clock tree and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare cell is placed LOCKED, which the DEF writes as FIXED, so no
later step moves it. The spares must keep their cell and place, but their
flops' scan and clock pins are still rewired by the scan stitch, by the
leaf order of the chains and by the tree builder, and the layout database
refuses to disconnect a pin of a dont_touch instance. The spare cells are
therefore dont_touch only around the steps that could remove, resize or
move them, and each level runs its stages in this order:

1. Global placement.
2. The spare stage: clusters and spare gates placed LOCKED, their tie nets
   (``spare_cNN_low``, ``spare_gate_CLOCK_enable``) dont_touch for good,
   so that neither repair nor the tree builder buffers them.
3. The scan stitch by location, which takes the spare flops into the
   chains like any other flop and counts them in its record.
4. Port buffers, then the spares marked dont_touch, rule repair (in the top
   setup repair as well) and detailed placement. The marks are cleared
   after the placement check.
5. The clock tree. The spare gate stays where it stands, and the tree
   builder buffers the spare flops as sinks of its net. The chains are then
   ordered by clock leaf, the spare flops among the rest, and in the top
   the stream registers' scan loads get their own buffers.
6. The spares marked dont_touch again, before setup and hold repair. The
   marks stay through routing and fill.

No mark spans the stitch or the leaf order. The marks are set and cleared
by ``flow/spare_marks.tcl``.

Equivalence
~~~~~~~~~~~

The spare cells are not in the RTL, and in functional mode a spare flop
holds its value behind its closed gate, so the equivalence check with the
synthesis netlist finds no partner for it and leaves its next state
undecided (seen on the tile's first routed layout with spares, 8 of 7,222
registers). The spare stage therefore also writes the spare cells as it
connected them, in Verilog (``build/LEVEL/spares.v``), and sign-off's
reference netlist is the synthesis netlist with those cells added
(``build/LEVEL/synth_spares.v``, made by ``flow/spares.mk``). Every other
register is still compared with synthesis. The check against the RTL needs
no change: the spare flops rest there on its random runs with the other
points that it does not prove.

Record and report
~~~~~~~~~~~~~~~~~

The spare stage writes ``build/LEVEL/spares.tsv``, one line a spare, with
its cluster (``cNN``, or ``gate`` for a spare gate), clock,
kind, instance, cell, place in database units and orientation. The spare
report (``scripts/spare_report``, ``make check-spares-tile`` and ``make
check-spares-unit`` in ``flow/spares.mk``) reads the final DEF of a level
against that record. It lists each kind by count, each cluster with its
centre and what it lacks, and the reach, and it fails when:

* a cluster lacks a kind of the mix, or a clock with clusters has other
  than one spare gate;
* a spare of the record is missing from the layout, has another cell,
  place or orientation, or is not FIXED, a spare of the layout is not in
  the record, or the record gives a cell outside the mix;
* the DEF lists another number of components than it declares, a cell has
  no LEF macro, or a standard cell is not placed;
* the reach is over 30 um in the tile or 40 um in the top, measured from
  every placed standard cell to the centre of the bounding box of the
  nearest cluster that holds every kind. Tiles, SRAMs, fill, decap, taps,
  end caps and the spares themselves are left out.

``make check-spares-fault`` removes the 14 components of cluster ``c03``
from a copy of the tile's final DEF. The report must fail on it, with the
cluster incomplete, its 14 spares missing and the reach over.

Power
-----

Power is computed at TT on the final netlists of the top and the tile, timed
flat with the extracted parasitics of the top and those of the tile at each
of its eight instances. The kit's TT libraries are characterized at
PVT_0P7V_25C (process 1, 0.7 V, 25 C) and the SRAM models at tt_1.0_25.0
(0.7 V, 25 C). The activity comes from the testbench's workload run,
simulated on the same netlists without cell delays, so glitch power is left
out. Toggles are counted over two windows of that run:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Window
     - Span
     - Length
   * - Full load
     - first to last result beat of the workload (batch mode, three sets of
       129 row groups, adapter on)
     - 109,914.0 ns
   * - Idle
     - the last 200 ``core_clk`` cycles, after the job has ended and STATUS
       reads idle, with the clock running
     - 222.0 ns

The unit has one supply. VDD (0.7 V) and VSS are the only supply nets of
both levels, and the standard cells of both levels and the ten SRAMs all
connect to them, so the whole current is drawn from VDD and returns through
VSS. The SRAMs are counted at the 3 mW a macro that the requirements assume
and on which the power grid is sized. Their Liberty models are typical only
and give every size of macro the same clock energy and leakage, 2.59 mW a
macro at full load, so the higher, assumed figure is used. Both are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power at TT
     - Full load
     - Idle
   * - Standard cells
     - 89.73 mW
     - 3.13 mW
   * - Eight tiles together (8.25 mW each at full load)
     - 65.99 mW
     - 0.09 mW
   * - Top's own cells
     - 23.74 mW
     - 3.04 mW
   * - Clock tree (buffers, inverters and clock gates)
     - 13.45 mW
     - 1.35 mW
   * - Registers
     - 32.83 mW
     - 1.22 mW
   * - Combinational logic
     - 43.45 mW
     - 0.55 mW
   * - SRAMs at 3 mW each (estimate)
     - 30.00 mW
     - 30.00 mW
   * - Total
     - 119.73 mW
     - 33.13 mW
   * - VDD current
     - 171.0 mA
     - 47.3 mA

Idle standard-cell power is 3.5% of full-load power, against the limit of
15%. In the idle window the root gates ``u_tile_cg0`` to ``u_tile_cg7``
hold every tile's clock, so each tile draws only its leakage, and the top's
30 gates hold 6,705 of its 7,817 registers. What remains is the top's trunk
and free leaves, the 1,112 ungated registers (1.20 mW at their clock pins)
and leakage. At full load the unit draws about a third of the 375 mW for
which the power grid is sized.

The figures are from ``make power-reports`` in the release 1.6 build
(the steps of ``make signoff`` on a clean checkout), on its final layouts of both
levels. It
writes a report for each window (``full_load.txt`` and ``idle.txt``) and a
summary (``summary.txt``) to ``build/power``. Each report splits the power
by level, with every tile on its own, by group, into internal, switching and
leakage power, and by supply, and lists the SRAMs' model figures beside the
assumed ones. The workload is simulated once for these reports and
``make check-idle-power``, which share its activity.

ECO
---

A change of the routed layouts runs through the ECO stages (``make
eco-tile`` and ``make eco-unit`` in ``eco/eco.mk``), named by ``ECO_NAME``
and given a change list for each level that it touches. The list adds
cells and connects pins (``eco_cell`` and ``eco_connect``). Every stage
works on a copy under ``build/eco/NAME/`` and leaves the base's folders as
they are.

The new cells are placed with every start cell locked. The fill is lifted
for the legalizer and comes back wherever no new cell stands. One round of
setup, hold and slew repair can then run with every start cell and net
under ``dont_touch``. The router moves standing wires to make way, fixed or
not, so the changed nets are routed in a scratch session in which every
other net with wires, the clock nets included, is special wiring, and where
a held signal net hems in a changed net's pin, that net is routed again
too. The routed nets are spliced into the patched DEF, and the final
database is the base's own with the patched DEF's cells, fill and wiring
applied. A level read back from DEF extracts with more via resistance at
the pins (3.5 ps more clock insertion on the tile) than the database that
the router wrote. The stage writes the DEF, netlist, SPEF and GDS, and the
tile's views are made again one corner a session. The abstract must equal
the base's, and the clock insertion of each view must lie within 1 ps of
the base's, or the build stops before the top.

Release 1.4 reached the layouts of release 1.3 this way: 21 cells on the
existing nets of the overflow arm in the tile, and a delay cell (HB2xp67)
on the branch of ``core_rst_n`` to ``u_core_rst_sync`` in the top. Release
1.5 holds the overflow rule in its RTL and times the reset at its cause
(Top, Reset timing), so its layouts carry neither.
