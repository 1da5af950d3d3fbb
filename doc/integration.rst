Integration notes
=================

``lra_unit`` is delivered as a hardened partition of the SoC. These notes
list what the chip level must provide and what it receives. Ports, the
register map and the fill order are in ``doc/interface.rst``, and the
floorplan and power grid in ``doc/physical.rst``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - GDS
     - ``make finish-tile`` and the top's finish stage (``build/*/final.gds``)
   * - Netlist
     - ``build/*/final.v``, with the tiles as instances of ``lra_tile``
   * - Constraints
     - ``sdc/lra_unit_func.sdc`` and ``sdc/lra_unit_shift.sdc``
   * - Abstract and timing views
     - LEF and SS, TT and FF Liberty, each written in a session with one
       corner (``make views-tile`` for the tile)
   * - Parasitics
     - extracted by the sign-off run (``build/signoff/*/parasitics``)

SRAM timing rests on the typical-only views of the fakeram macros, with a
10% derate on them in every corner.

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
