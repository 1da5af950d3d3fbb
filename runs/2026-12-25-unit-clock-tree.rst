Top clock tree and SRAM clock pins
==================================

The top's core clock drives 7,215 registers of its own, ten SRAM clock pins
and, through the eight root gates ``u_tile_cg0`` to ``u_tile_cg7``, the clock
pins of the eight tiles. The tiles' Liberty views give their internal
insertion as clock-tree arcs of 134 to 180 ps at SS (144 to 196 ps on the
routed tile with derates), and the tree builder balances the tiles' pins
against the top's registers by those arcs.

After placement the root gates stood beside their tiles, where their enable
logic had pulled them. The clock tree stage now puts them in one row four
rows above the ``core_clk`` pin, in the west-to-east order of their tiles,
and fixes them. Left movable, the setup repair after the tree sized the gates
and moved them back beside the tiles.

The SRAM clock pins are taken off the clock net before the tree is built
and joined to the register tree afterwards. The first layout hung each SRAM
on the leaf net with a register nearest its clock pin. Three SRAMs of the
north band (``u_act_ram0``, ``u_act_ram1``, ``u_wgt_ram1``) landed on one
leaf, and their clock wires of up to 45 um made that leaf's 14 registers the
latest of the top::

   late {u_acts.u_act_hold.data[94]$_DFFE_PP_} 420.076 482.849
   late {u_weights.u_weight_hold.data[243]$_DFFE_PP_} 413.452 475.479
   net clknet_leaf_152_core_clk

Each SRAM now gets a leaf buffer of its own (BUFx8 LVT), placed beside the
chosen leaf buffer and driven from the same parent net. The figures below are
at SS on the extracted wires of the routed top, the first layout by the
scratch clock script, the second by the project's flat clock check with the
tiles' own netlists and parasitics. Mid is the mean of early and late
arrival.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top registers, mid (ps)
     - SRAM clock pins, mid (ps)
     - Tile clock pins, mid (ps)
     - Flat insertion (ps)
     - Flat skew (ps)
   * - SRAMs on a shared leaf net
     - 331 to 452
     - 386 to 479
     - 196 to 216
     - about 512 at an SRAM
     - about 120 in the top alone
   * - SRAMs behind own leaf buffers
     - 330 to 359
     - 349 to 367
     - 196 to 216
     - 395.8
     - 65.5

The flat check of the second layout gave 304.0 ps and 52.6 ps at TT and
252.5 ps and 46.6 ps at FF. The tile registers sit 20 to 40 ps after the
top's, because the tree builder balanced the tiles' pins to the late arcs of
their views. The setup slack on the extracted wires was 31.3 ps for the
first layout and 15.9 ps for the second, whose earlier result bank costs the
tile outputs into ``u_res_ram`` some time.

The flat check also times the stream outputs from the ``core_clk`` port.
The result registers are clocked at 332 to 339 ps and the result pins are
reached at 658.6 ps, which misses the 555-ps budget by 137.6 ps counted from
the port. Sign-off counts the budgets from the mean register arrival, where
``res_valid`` keeps 34.6 ps.
