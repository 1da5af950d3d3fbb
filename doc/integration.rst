Integration notes
=================

``lra_unit`` is delivered to the SoC as a hardened partition that contains
its eight ``lra_tile`` instances and ten SRAM macros. It has one supply
domain, two asynchronous clocks and three interfaces: the fill stream from
the NoC router, the result stream to the L2 side and the configuration
register ring. Their ports, registers and transfer rules are specified in
Interface of lra_unit, and the floorplan and power grid are derived in
Physical design.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts
into ``build/handoff/lra_tile`` and ``build/handoff/lra_unit``, and the
session logs and constraint comparisons into ``build/handoff/logs``. Each
file name begins with its level (``LEVEL`` below). On the layouts of the
release 1.6 build (the steps of ``make signoff`` on a clean checkout) all twelve
stand-alone constraint files passed the comparison of ``make handoff``,
with a largest difference of 0.001 ps over 1,346 slacks for each file of
the tile and 964 for each file of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - View
     - File
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - The GDS merge of the final DEF with the cells' layouts. The top's GDS
       holds the routed tile's own GDS in each of the eight instances. The
       SRAMs are empty cells, because the kit has no layout for them.
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       in the SS session of the timing models. Every layer in use is
       blocked over the whole block, and the pins stay open. The tile has
       its signal pins on M3 and M5 of its south edge and its supply pins
       on the M6 straps, the top its signal pins on M4 and M5 of its south
       and west edges and its supply pins on the M9 straps. The top's
       session fails if the abstract lacks a supply pin of the database.
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model`` on the final database and SPEF, each in a
       session that holds its own corner only, because with several
       corners loaded every model gets the slow delays. The constraints are
       read without the ports' driving cell, which would otherwise be
       counted into every arc, and with the scan enables free, so that the
       shift paths have arcs too. The tile's model is written from the
       flow constraints, the top's from the functional ones. The top's
       model times each tile by the tile's model of the same corner.
   * - Netlists
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - The flow's netlist of the final database without taps and fill, and
       the same cells with their VDD and VSS connections
       (``write_verilog -include_pwr_gnd``). The top's netlist holds the
       tiles as instances of ``lra_tile``.
   * - Parasitics
     - ``LEVEL_all_corners.spef``
     - The flow's extraction of the final layout with the kit's rules
       (``rcx_patterns.rules``). The kit gives one extraction model and no
       RC corners, so the same SPEF serves SS, TT and FF. The sign-off run
       extracts again with its own extractor from the same rules.
   * - Constraints
     - ``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``
     - Stand-alone copies of the mode's constraints, one for each corner,
       as described below.

SRAM timing rests on the typical-only views of the fakeram macros, with a
10% derate on them in every corner.

Each timing model carries the clock insertion of its level as
``min_clock_tree_path`` and ``max_clock_tree_path`` groups on every clock
pin. They give the earliest and the latest clock arrival at the level's
registers, without the OCV derate, against the transition at the pin. The
top's figures include the tiles' own insertion from the tiles' models. The
setup, hold and clock-to-output arcs already contain this latency, so chip
timing needs nothing more. A clock tree builder reads the groups as the
insertion delay behind the pin when it balances the pin against other
sinks, and ``report_clock_latency -include_internal_latency`` and
``report_clock_skew -include_internal_latency`` add them to the latency at
the pin. The views of the release 1.6 build carry these rising-edge
figures at a transition of 0 ps.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``lra_tile`` ``core_clk``
     - 138.4 / 181.6
     - 105.2 / 135.1
     - 86.3 / 109.5
   * - ``lra_unit`` ``core_clk``
     - 329.7 / 420.1
     - 246.2 / 320.8
     - 198.8 / 264.6
   * - ``lra_unit`` ``ring_clk``
     - 50.1 / 92.4
     - 38.4 / 68.2
     - 32.2 / 54.4

The timing model cannot keep exceptions that end at pins inside the block,
so the top's model gives ``core_rst_n`` setup and hold arcs against
``ring_clk`` through the ring node's reset synchronizer. These arcs need no
check at the chip level, where the two clocks are asynchronous.

The project's constraints take the reference of every port delay from a
helper of the sign-off command, which picks the register nearest the mean
clock arrival of the layout when the constraints are read. A stand-alone
copy gives that register's early and late clock arrival in the final layout
as numbers in its place, so it is written for each corner. It holds the
common constraints inline, sources no file and sets the clocks propagated.
With a reference pin the timer also removes the pessimism of the clock path
that a port's register shares with the reference register, up to 27 ps at
the top's outputs at SS in either mode. A number
shares no clock path, so each output delay carries that credit as well, by
group of ports. The credit of a port is taken over its worst paths, since
one output can be reached both from a register, which shares clock path with
the reference, and from an input port, which shares none (``ring_rst_n`` to
``ring_out_valid``).

``make handoff`` reads each copy into a fresh session with the final
netlist and SPEF at its corner and compares it with the project's
constraints read in the same way. The worst setup and hold slack and the
total negative slack of the level, and the worst setup and hold slack of
every port, must agree to 0.001 ps, or the target fails. Paths inside the
level are compared through the level's worst and total slack only. These
slacks come from the layout tool's timer on the flow's SPEF, so they differ
by a few ps from the sign-off run's, which extracts its own.

Flow constraints against sign-off
---------------------------------

The layout flow reads each level's constraints with a few margins of its
own (``sdc/lra_unit.sdc``), which sign-off and the hand-off views do not
carry. They stand for the difference between flat timing's port reference,
the mean clock arrival over every register of the unit, and the top's own
mean, from which sign-off counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Flow
     - Sign-off and the views
   * - Core inputs, setup
     - 30 ps later
     - the budget from the top's mean
   * - Stream outputs, hold
     - 48 ps longer
     - 0 ps from the top's mean
   * - Scan outputs on ``core_clk``, hold
     - 20 ps longer
     - 0 ps from the top's mean
   * - ``core_rst_n`` to ``res_valid`` and ``fill_ready``, hold
     - minimum delay of 0 ps on the path, and delay cells padded to flat
       timing's requirement on the extracted wires
     - the outputs' and the input's budgets

On the release 1.6 layout the late clock arrival of flat timing's reference
register is 27.6 ps after that of sign-off's reference register at SS and
27.1 ps after it at FF, within the 30 ps of the core inputs and the 48 ps
of the stream outputs.

The reset ports arrive in the flow as in sign-off, so the flow repairs the
removal at both stages of the reset synchronizers as sign-off times it. The
port-to-port path from ``core_rst_n`` through the handshake gates to
``res_valid`` and ``fill_ready`` has the flat reference at both ends. Its
minimum delay of 0 ps takes back the outputs' offset, and the route stage
pads the path's own delay to the flat reference's early-to-late spread
plus the hold uncertainty and 5 ps, read from the tiles' views (Physical
design, Reset timing): on the release 1.6 layout 55.7 ps to ``res_valid``
and 61.7 ps to ``fill_ready`` against 45.7 ps required.

The flow also repairs to hold margins of 15 ps in the clock-tree stage and
10 ps on the global routes and the extracted wires, where only the ends
under the margin are mended, and a setup margin of 10 ps (5 ps routed).
The stream tune reads the stream outputs' hold against flat timing's
reference, which the flow computes from the tiles' views, and the final
report gives them against that reference in a report of their own
(``reports/final_stream_outputs.txt``), so the flow's final report of each
level reads clean where flat timing does. The figures of the release build
are in the README.

The tile's input hold budgets are not shares of the period: each input
group must arrive a stated time after the tile's mean register arrival at
FF, from 0 ps for the activation data to 126 ps for ``core_rst_n`` (Physical
design, Scan). The top meets them through the tile's views. A different
top must do the same.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Signal layers
     - Supply layers
     - Blocked in the abstract
   * - ``lra_unit``
     - 638.82 × 214.38
     - M1 to M7
     - M1, M2, M5 to M9
     - M1 to M9 over the whole die
   * - ``lra_tile``
     - 119.34 × 59.67
     - M1 to M5
     - M1, M2, M5, M6
     - M1 to M6 over the whole die

M8 and M9 carry only the top's power grid. Because the unit's abstract blocks
every layer up to M9 over the whole die, the chip must keep its cells and
wires out of the die area on all of them. It reaches the signal pins from
outside the die edge on the pin's layer, and its supply lands on the M9
straps from above.

.. list-table:: Pins of lra_unit
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
   * - ``fill_valid``, ``fill_kind[2:0]``, ``fill_data[255:0]``, ``fill_ready``
     - south
     - M5
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[127:0]``
     - south
     - M5
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[31:0]``,
       ``ring_out_valid``, ``ring_out_data[31:0]``
     - west
     - M4
   * - ``scan_in[8]``, ``scan_out[8]``
     - west
     - M4
   * - ``VDD``, ``VSS``
     - over the die
     - M9

The 412 pins of the south edge lie under the central column, between
x = 282.66 and 376.29 um, next to the NoC router. The fill pins are west of
``core_clk`` (x = 319.41 um), ``fill_ready``, ``core_rst_n`` and
``res_valid`` stand beside it, and the scan pins and then the result pins
follow to the east. The 70 pins of the west edge lie at the height of the
spine, between y = 60.75 and 153.63 um. The abstract gives the place of
each pin.

The tile is placed only by the top. All 672 of its signal pins, including
``core_clk``, lie on its south edge, which faces the spine in both rows
(orientation R0 in the north row and MX in the south row). They alternate
between M3 and M5 and keep 1 um from both corners, and ``core_clk`` is on
M5 at the middle of the edge.

Supplies
--------

The unit has one always-on supply domain with the nets ``VDD`` and ``VSS``.
It contains no power switch, isolation or level shifter.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Width
     - Pitch of each net
   * - ``lra_unit``
     - 59 vertical M9 straps of each net over the full core height, the
       first VSS strap centred at x = 3.78 um and the first VDD strap at
       x = 6.98 um
     - 1.6 um
     - 10.8 um
   * - ``lra_tile``
     - horizontal M6 straps across the core, VSS and VDD 0.096 um apart,
       joined by the top's M7 straps every 10.8 um for each net
     - 0.288 um
     - 5.4 um

The static drop may reach 3% of the supply on each rail, counted from the
feed points on the M9 straps down to the cells. The drops of the two levels
add, so the budget is shared. The tile takes 1% from its M6 pins down, and
the top takes 2% from the M9 feed points down to its cells and the
tiles' pins. Any drop in the chip's grid and bumps above the M9 straps is
outside these 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop reached
     - Run
   * - ``lra_tile``
     - 1%
     - 0.26% on VSS (1.81 mV) and 0.25% on VDD (1.77 mV)
     - whole sign-off of ``lra_tile`` in the release 1.6 build
   * - ``lra_unit``
     - 2%
     - 1.24% on VDD (8.68 mV) and 1.20% on VSS (8.40 mV), both worst at the
       scale SRAM in the middle of the column
     - whole sign-off of ``lra_unit`` in the release 1.6 build

The drop is computed at TT (0.7 V) with the power of the sign-off workload,
which adds an assumed 3 mW for each SRAM to the power of its typical view
and counts each tile at the power of its sign-off run. The top is fed
at points every 50 um along each M9 strap (y = 7, 57, 107, 157 and 207 um),
which stand for the bumps, whose pitch the SoC has not fixed. The chip must
feed each M9 strap of both nets at least that densely, or the top's drop
must be computed again with the real bump places.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Registers
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - the tiles and all of the top but the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring node and its shadow registers

The two clocks are asynchronous, and all crossings between them lie inside
the unit behind synchronizers, so the chip's constraints treat them as
asynchronous. Both are timed with a 50% duty cycle, 35 ps of setup
uncertainty and 8 ps of hold uncertainty, which must cover the jitter of the
clocks at the unit's pins.

The clock latency behind the ``core_clk`` and ``ring_clk`` pins at SS, TT
and FF is given in the table under Hand-off views, and the timing models
carry it as clock-tree groups. The chip's clock tree should balance the
unit's clock pins by these groups, so that the unit's partners on the chip
are clocked at about the time of the unit's registers.

Counted flat from the ``core_clk`` port to every register of the top and the
tiles, the insertion delay must stay within 595 ps and the skew within
100 ps across the tile boundaries. ``make check-clock-flat`` in the release
1.6 build (the steps of ``make signoff`` on a clean checkout), with the netlists and SPEF
of both levels, measured:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 427.4
     - 73.4
   * - TT
     - 324.6
     - 62.2
   * - FF
     - 266.6
     - 55.3

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``fill_valid``, ``fill_kind``, ``fill_data`` and ``fill_ready``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``res_ready`` and ``res_valid``, ``res_last``, ``res_data``
     - ``core_clk``
     - 555 ps
     - 555 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 300 ps
     -
   * - ``ring_in_valid``, ``ring_in_data`` and ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ns
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - ``scan_in[8]`` and ``scan_out[8]``
     - ``ring_clk``
     - 4 ns
     - 4 ns

These are the budgets of the functional mode, and all minimum delays are
0 ps. In shift mode each port has 4 ns of the 10-ns period on each side,
and ``core_rst_n`` is held high. The budgets assume a BUFx4_ASAP7_75t_R
driving each input, the clock pins included, and a load of 10 fF on each
output. The timing models give the arcs for other drivers and loads.

Sign-off counts each budget from the clock's arrival at a reference register
inside the unit, the register nearest the mean register arrival of the
layout, whose arrival each stand-alone constraint file gives for its corner
(Hand-off views). An input must therefore arrive no later than its input
delay after the edge reaches that register, and must not change before it.
Each output leaves the partner its output delay for its own path and setup,
ending at the next edge as it reaches that register. The whole sign-off of
``lra_unit`` found the port registers clocked within 12.9 ps of the
reference at SS, latest a fill register, and within 36.0 ps at FF, latest a
result register. A partner clocked by a tree that balances the unit by its
clock-tree groups sees the edge at about the same time, and the budgets
then apply to it as they stand. A partner clocked earlier, as early as the
``core_clk`` port, launches its outputs into the unit earlier. That eases
their setup and shortens their hold by the difference, which the chip must
make up with delay on those inputs.

Design review S3 counts the result outputs and ``fill_ready`` from the edge
at the ``core_clk`` port instead, which is tighter by the insertion delay of
the unit's registers. The results must be valid 1,111 − 35 − 555 = 521 ps
after that edge, and ``fill_ready`` 1,111 − 35 − 500 = 576 ps after it. S3
covers the paths from the unit's registers. With both met, a receiver whose
registers see the edge no earlier than the ``core_clk`` port keeps its full
budget (555 ps on the L2 side, 500 ps at the router) for its path and setup
on these paths, whatever the latency inside the unit. The L2 side and the
router must therefore clock their receiving registers no earlier than the
edge reaches the ``core_clk`` port. A change of ``fill_ready`` or
``res_valid`` that ``core_rst_n`` causes is timed from the reference
register, like the reset itself, so a partner clocked earlier than that
register must have ``core_rst_n`` launched earlier by the same amount.
``make check-clock-flat`` in the release 1.6 build measured at SS:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Registers clocked at
     - Valid at the pins
     - Slack
   * - results (130 registers)
     - 370.7 to 378.4 ps
     - 511.1 ps
     - +9.9 ps
   * - ``fill_ready``
     - 370.8 ps
     - 541.5 ps
     - +34.5 ps

Each stream output leaves its register through one gate and one port
buffer, and the stream registers have a clock branch of their own, so that
the 130 result outputs are valid within 4.9 ps of each other at SS (``make
stream-table`` lists every stream port with its register, clock arrival,
cells and wires). Flat timing takes its reference as the mean arrival over
every register of both levels, which lies later than the reference of the
hand-off constraints (Estimates and model limits). Against it the stream
outputs hold for at least 1.7 ps at FF in both modes (``res_valid``, ``make
check-flat-timing``), and the result data for at least 2.1 ps. A result
receiver clocked as late as that mean still sees the outputs hold, by that
margin less its own hold time.

Resets
------

Both resets are active low, and each reaches a two-flop synchronizer in its
own domain. While a clock runs, its reset must be asserted and released by a
register of the SoC's reset controller on that clock, inside its input delay
under Port budgets. Asynchronous assertion is allowed only while that clock
is stopped, as at power-on. ``core_rst_n`` gates ``fill_ready`` and
``res_valid``, and ``ring_rst_n`` gates ``ring_out_valid``, through
combinational paths that are timed as ordinary paths, so a reset within its
input delay changes these outputs only where the partners' timing allows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - ``core_clk`` cycles
     - ``ring_clk`` cycles
   * - ``core_rst_n``
     - 80 ns
     - 72
     - 8
   * - ``ring_rst_n``
     - 40 ns
     - 36
     - 4

Both clocks must run for the whole minimum length of either reset, which
covers the synchronizers, handshakes and pipelines that the reset clears
(Barreleye-LRA specification, section Clocks, resets and test). No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After the release
   * - ``core_rst_n`` alone
     - ``fill_ready`` and ``res_valid`` fall at once. The running job is
       abandoned with the beats already taken, so its result beats end
       without ``res_last``. The ring node goes on forwarding beats and
       answering reads. Writes to the node are dropped and set
       write_dropped, apart from writes to STATUS. The shadow registers keep
       their values, and a pending copy request is cleared.
     - The core accepts a copy request from the third rising edge of
       ``core_clk``, and the ring node takes writes from the third or fourth
       rising edge of ``ring_clk``. Writes before then are dropped.
       ``fill_ready`` stays low until a new start write starts a job with
       the shadow registers' values, and the fill source then begins again
       with that job's first beat. The abandoned job is never restarted.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` falls at once. Beats on ``ring_in`` are discarded,
       including those for other nodes. The shadow registers return to their
       reset values. A running job goes on. A copy that the core has made
       stands, with the values written before the reset. A request that
       waits for a running job is withdrawn, unless the job ends before the
       withdrawal crosses the core's synchronizer.
     - The node takes ring beats from the third rising edge of ``ring_clk``,
       and the beats at the first and second edges are discarded. The
       shadow registers read their reset values, and STATUS shows busy and
       bad_kind of a running job from the first read.
   * - Both
     - Each reset has the effects above. The testbench's run both_reset
       asserts them within one ``ring_clk`` cycle of each other, each for
       its minimum length.
     - The rules of both rows above apply. Every register reads its reset
       value, and ``fill_ready`` stays low until a job is started through
       the ring.
   * - Power-on
     - Both resets may be asserted asynchronously while the clocks are
       stopped. Once the clocks run, each must stay asserted for its minimum
       length.
     - As for both resets.

Stream and ring partners
------------------------

The fill source must send each job's beats in the job beat order. Any other
order can stop the job, because a beat that waits for its bank blocks the
beats behind it. The unit reaches its full rate (one block per tile per
cycle) only with the fill stream always valid and at least 129 row groups
per set. The result receiver may stall for any time without loss.

The register ring carries one beat per ``ring_clk`` cycle without flow
control. The unit is node 5 and passes each beat on with one ``ring_clk``
cycle of latency. A write that reaches it while a copy is pending is
dropped, so the ring's master must poll STATUS before it writes again.

Scan
----

Scan is full. Every flip-flop of both levels but the reset synchronizers is
an ASAP7 scan flip-flop on a chain, each chain stays within one clock domain,
and there are no lockup latches. The chains are shifted as follows:

1. ``core_rst_n`` is held high, as the shift constraints assume, and
   ``ring_rst_n`` is held high as well.
2. Both clocks run at 10 ns (100 MHz). Their phase is free, because no chain
   crosses between them.
3. ``test_mode`` is set to 1, which opens every clock gate, and ``scan_en``
   is set to 1.
4. Each rising edge of a chain's clock moves the chain by one flip-flop,
   from ``scan_in[k]`` toward ``scan_out[k]``.
5. ``scan_en`` and ``test_mode`` return to 0 for functional operation.

The scan flip-flops (SDFH) have only an inverted output, and each drives the
next one from it, so a chain of an odd number of flip-flops returns its data
inverted. Sign-off holds ``scan_en`` and ``test_mode`` constant in each mode
and so times no change of either. The timing models carry their arcs, and
the chip times such a change against its test clock. The modes are
functional and scan shift. No capture mode is constrained, and no test
patterns are part of the hand-off.

The placed top has nine chains. Core chain *k* enters tile *k* from
``scan_in[k]``, runs through the tile's chains 0 to 3 in turn and then
through a strip of the top's flip-flops to ``scan_out[k]`` on the south
edge. The chains of the signed-off tile hold 1,806, 1,806, 1,806 and 1,804
flip-flops, 7,222 in all. The lengths below are those of the top's layout
in the release 1.6 build (the steps of ``make signoff`` on a clean checkout), as its
placement stitched the chains, and ``make check-scan-unit
CHECK_STAGE=final`` shifted all nine chains of the final netlists with no
bit wrong.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Runs through
     - Flip-flops
   * - 0
     - ``core_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - ``u_tile0``, then 973 of the top
     - 8,195
   * - 1
     - ``core_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - ``u_tile1``, then 973 of the top
     - 8,195
   * - 2
     - ``core_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - ``u_tile2``, then 973 of the top
     - 8,195
   * - 3
     - ``core_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - ``u_tile3``, then 973 of the top
     - 8,195
   * - 4
     - ``core_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - ``u_tile4``, then 974 of the top
     - 8,196
   * - 5
     - ``core_clk``
     - ``scan_in[5]``, ``scan_out[5]``
     - ``u_tile5``, then 973 of the top
     - 8,195
   * - 6
     - ``core_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - ``u_tile6``, then 973 of the top
     - 8,195
   * - 7
     - ``core_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``u_tile7``, then 969 of the top
     - 8,191
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]`` (west edge)
     - the ring node
     - 85

The chains also carry the spare flops (Spare cells and metal-only changes),
which the stitch takes in by place like any other. The lengths above
include the tile's 8 spare flops in each core chain, the top's spare flop
of each cluster in the chain's strip and, in chain 8, the one of the ring
node's cluster. After the clock tree the top's part of each chain is
ordered again by clock leaf, which changes the order of its flip-flops but
not their number.

Clock gates and test mode
-------------------------

Clock gates are ASAP7 integrated clock-gating cells behind the wrapper
``lra_clock_gate``, with ``test_mode`` on the test enable of each. The top
holds eight root gates, ``u_tile_cg0`` to ``u_tile_cg7``, one in front of
each tile's clock pin, placed in one row four rows above the ``core_clk``
pin. Each tile holds 76 local gates on its stage groups and register files,
and the top's own registers have gates of their own (Barreleye-LRA
specification, section Clocks, resets and test). The spare flops of each
level stand behind a spare gate of their clock, whose functional and test
enables are both on ``test_mode``, so that it is open in test mode only
(Spare cells and metal-only changes).

A root gate is open while a job is active, while the synchronized core reset
is asserted and for four ``core_clk`` cycles after its release, so that a
gated tile still sees its reset. The top's two job gates of the spine arms
have the same enable. A local gate, in the tile or in the top, is open while
its registers load and while the synchronized reset is asserted, with no
stretch. With ``test_mode``
at 1 all gates are open whatever their enables, which the shift needs because
the enables are not held while the chains move. In functional operation
``test_mode`` must be held at 0, as the functional constraints assume.

Between jobs the root gates are closed, so the 57,712 registers of the eight
tiles see no clock edge, and the top's gates hold 6,705 of its 7,817
registers, while the trunk, the top's 1,112 ungated registers and the SRAM
clock pins keep running. ``make check-idle-power`` in the release 1.6 build
measured the idle standard-cell power on the final netlists at 3.5% of full
load (3.13 against 89.73 mW at TT), against the limit of 15%. The figure
rests on the following:

* Idle is the last 200 ``core_clk`` cycles (222 ns) of the testbench's
  workload run, after the job has ended and STATUS reads idle, with the
  clock running, both resets released and ``scan_en`` and ``test_mode``
  at 0.
* Full load is the same run from its first to its last result beat (batch
  mode, three sets of 129 row groups, adapter on).
* Both windows are simulated on the final netlists without cell delays, so
  glitches are not counted, and their power is computed at TT with the
  flow's SPEF of both levels.
* Only standard cells are counted, so the SRAMs and the 3 mW assumed for
  each are left out of both windows.

The idle and full-load power reports of both levels, with the split by
level, group and supply, are described in the Physical design document
(Power) and built by ``make power-reports``. They count each SRAM at the
assumed 3 mW in place of its typical view.

Spare cells and metal-only changes
----------------------------------

Both levels hold spare cells in their base layers, so that a later change
can be made in metal only (Physical design, Spare cells). Nothing changes
at the ports: the pins, port budgets, reset rules, clocks and power intent
are those of a layout without spares, and the spares add leakage only.
Their scan flip-flops lengthen the chains (Scan).

A metal-only change can use:

* the clusters of 14 cells: two NAND2x1, two NOR2x1, two INVx1, an
  AOI22x1, an OAI22x1, an AO22x1 (a 2:1 multiplexer with an inverter), an
  XOR2x1, a BUFx2, a scan flip-flop SDFHx1, a TIELOx1 that ties every input
  of the cluster low, and a TIEHIx1 left open for a constant one, all of
  the ``_ASAP7_75t_R`` library, with every output open;
* the spare flops, each on the scan chain and on the clock tree behind the
  spare gate of its clock. The gate's functional enable (ENA) and its test
  enable (SE) are both on ``test_mode``, with no tie cell, so the gate is
  open exactly while ``test_mode`` is 1: the spare flops shift in their
  chains in test mode, and in functional mode they see no clock edge and
  the gate draws no clock power beyond its own clock input. A metal-only
  change that brings a spare flop into function opens the gate in
  functional mode too: it cuts the gate's ENA from the ``test_mode`` net
  and joins it to a cluster's TIEHIx1 (the gate is then always open, and
  every spare flop of that clock clocks) or to a functional enable of the
  changed logic (the flops clock when that enable is 1). SE stays on
  ``test_mode``, so the flops still shift. The flop keeps its place in the
  chain, and the tree keeps its cells and sinks; the flop's D and SI
  connections are the change's to make, its QN feeds the next flop's SI as
  before. A change that uses a spare flop in function adds its clock power
  (about 1.1 uW a flop at full load) and times its new paths in both
  modes;
* a cluster within 30 um of every placed standard cell in the tile and
  within 40 um in the top (Manhattan distance between the cells' centres).

In the netlist and DEF the spares are named ``spare_cNN_KIND``,
the spare gates ``spare_gate_core_clk`` and, in the top,
``spare_gate_ring_clk`` for the ring node's cluster. Until the closure of
release 1.5 each gate's enable was on a tie cell of its own
(``spare_gate_CLOCK_tie``), which sign-off's timer reads as a constant
clock in shift mode too; that cell is gone. Every spare is FIXED. The inputs of a
cluster are on the net ``spare_cNN_low``, from which a change takes the
inputs that it uses.

Release history
---------------

Release 1.3 (commit 45145c4) gave an infinity of the sign for a finite row
sum that overflows BF16. Release 1.4 (commit 5372117) carried the
saturating rule of the specification into the layouts of release 1.3 by an
ECO, with the ports, pins, abstract, port budgets, reset rules, clocks and
power intent of release 1.3, and with one delay cell added on the branch
of ``core_rst_n`` to the core reset synchronizer. Release 1.5 lays out both
levels again from synthesis with the rule in the RTL, the reset ports timed
in the flow as in sign-off, and the spare cells. Its ports, pins, port
budgets and reset rules are those of release 1.4. Its closure (commit
b8a6982) lays out both levels once more from the same RTL, with the spare
gates' functional enable on ``test_mode``, and its ports, pins, port
budgets and reset rules are unchanged. Release 1.6 keeps the tile of that
closure and lays out the top again from synthesis, with two spare beats
in the activation-scale holding register and with the ring node's
synchronizers of busy, bad_kind and the copy acknowledge reset by the core
reset alone. Its ports, die and port budgets are those of release 1.5.

Estimates and model limits
--------------------------

* The SRAMs are fakeram macros with a typical-only timing view and no
  layout. Every path into or out of an SRAM is timed from that view (see
  Hand-off views), so the top's setup and hold slack, the flat timing and
  any arc of the timing models that passes an SRAM are estimates. The GDS
  holds the SRAMs as empty cells, and DRC and LVS take them as their LEF
  pins.
* Each SRAM counts in the power with what its typical view gives and an
  assumed 3 mW. The unit's power at TT and the top's static drop rest on
  both and are estimates.
* The top's drop is computed with ideal feed points every 50 um along the
  M9 straps, in place of bumps not yet placed. The tiles count in it at the
  power of their sign-off run, and the tile's drop is computed alone from
  its M6 pins. The two drops are added, not solved together. Only
  the static drop is checked, and current density is not judged.
* The kit gives one extraction model and no RC corners, so one SPEF serves
  SS, TT and FF, in the hand-off views and in sign-off alike.
* On-chip variation is a flat derate of 5% on the cells, and the SRAMs take
  the wider derate given under Hand-off views.
* Power comes from simulation without cell delays, so glitch power is left
  out of all power figures.
* The top's view counts each tile by its clock pin, and flat timing counts
  every tile register. The two references of the port budgets therefore
  differ, and the flow times the core inputs' setup and the stream
  outputs' hold with margins toward the later one (Flow constraints against
  sign-off).
* ASAP7 has no LVS deck and no antenna rules. The GDS's metal and vias are
  traced to the cells' and tiles' pins, and no device is extracted. The DRC
  deck ran on 36 of the tile's 72 windows of 10 um and on 282 of the top's
  1,408, and its markers fall in rules that stock blocks break too and are
  not judged.
