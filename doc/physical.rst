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
allows. Global placement is timing-driven
with a target density of 0.68. After it the scan chains are stitched, every
port gets a buffer, and the design rules are repaired before detailed
placement. Signals route on M2 to M5, and the clock trunks on M4 and M5.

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
nearly three times as resistive as M5 (19 ohm/um). It is built in the stage
after placement and is not part of the placement results below.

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

Views
~~~~~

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
