Integration notes
=================

``lra_unit`` is delivered as a hardened partition of the SoC. These notes
list what the chip level must provide and what it receives. Ports, the
register map and the fill order are in ``doc/interface.rst``, and the
floorplan and power grid in ``doc/physical.rst``.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts
into ``build/handoff/lra_tile`` and ``build/handoff/lra_unit``, and the
session logs and constraint comparisons into ``build/handoff/logs``. Each
file name begins with its level (``LEVEL`` below).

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
the pin. The views carry these rising-edge figures at a transition of 0 ps.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``lra_tile`` ``core_clk``
     - 134.4 / 179.2
     - 101.5 / 138.2
     - 83.1 / 116.1
   * - ``lra_unit`` ``core_clk``
     - 309.4 / 404.3
     - 234.0 / 312.4
     - 190.7 / 261.3
   * - ``lra_unit`` ``ring_clk``
     - 46.6 / 52.7
     - 35.9 / 40.9
     - 30.1 / 34.6

The timing model cannot keep exceptions that end at pins inside the block,
so the top's model gives ``core_rst_n`` setup and hold arcs against
``ring_clk`` through the ring node's reset synchronizer. These arcs need no
check at the chip level, where the two clocks are asynchronous.

The project's constraints take the reference of every port delay from a
helper of the sign-off command, which picks the register nearest the mean
clock arrival of the layout when the constraints are read. A stand-alone
copy gives that register's early and late clock arrival in the final
layout as numbers in its place, so it is written for each corner. It holds
the common constraints inline, sources no file and sets the clocks
propagated. With a reference pin the timer also removes the pessimism of
the clock path that a port's register shares with the reference register,
up to 37 ps at the top's outputs at SS. A number shares no clock path, so
each output delay carries that credit as well, by group of ports.

``make handoff`` reads each copy into a fresh session with the final
netlist and SPEF at its corner and compares it with the project's
constraints read in the same way. The worst setup and hold slack and the
total negative slack of the level, and the worst setup and hold slack of
every port, must agree to 0.001 ps, or the target fails. Paths inside the
level are compared through the level's worst and total slack only. These
slacks come from the layout tool's timer on the flow's SPEF, so they differ
by a few ps from the sign-off run's, which extracts its own.

Placement at the chip level
---------------------------

The fill and result streams, ``core_clk`` and ``core_rst_n`` enter on the
south edge, next to the NoC router. The register ring, ``ring_clk``,
``ring_rst_n`` and the ring-domain scan chain enter on the west edge. The
top routes signals on M1 to M7. Supply pins are the M9 straps, which the
chip grid must feed from its bumps above them. The static-drop budget of 3%
is shared, 2% in the top and 1% in each tile, so the chip grid must keep
its own drop to the M9 straps out of that budget.

Clocks and resets
-----------------

``core_clk`` (1.111 ns) and ``ring_clk`` (10 ns) are asynchronous to each
other. Each reset must be asserted and released synchronously to its clock
while that clock runs, ``core_rst_n`` at most 300 ps after the edge. The
reset controller must hold ``core_rst_n`` low for at least 80 ns and
``ring_rst_n`` for at least 40 ns with both clocks running. ``fill_ready``
and ``res_valid`` fall combinationally with ``core_rst_n``, and
``ring_out_valid`` with ``ring_rst_n``. These paths are timed, so the
neighbours see a change inside their timing window only if the reset
arrives outside its stated input delay.

Stream partners
---------------

The fill source must send each job's beats in the job beat order. Any other
order can stop the job, because a beat that waits for its bank blocks the
beats behind it. The unit reaches its full rate (one block per tile per
cycle) only with the fill stream always valid and at least 129 row groups
per set. The result receiver may stall for any time without loss.

Test
----

Scan chains 0 to 7 run on ``core_clk`` and each passes through one tile's
four chains. Chain 8 runs on ``ring_clk``. Shift at 10 ns with ``scan_en``
and ``test_mode`` at 1. The flip-flops of ASAP7's scan cells have only an
inverted output, so each chain inverts the data once per flip-flop. The
reset synchronizers are not on a chain.
