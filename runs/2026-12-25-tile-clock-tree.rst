Tile clock tree settings
========================

The tile has 7,214 registers, 598 of them on the clock pin directly and the
rest behind 76 clock gates. The plan allows about 200 ps of insertion from
the clock pin at the middle of the port edge and less than 50 ps of skew.

After placement the clock gates stood on average 22 um and at most 50 um
from the middle of their registers, pulled there by their enable logic. The
clock tree stage now moves each gate to the middle of its registers before
the tree is built, which left them on average 1.6 um and at most 4.8 um away
in the routed tile. Insertion and skew changed by less than 5 ps with the
move, so it is kept for the shorter gated nets alone.

The first tree used clusters of 24 sinks within 20 um and buffers up to
BUFx12f. It had six levels and 602 buffers and reached 206 ps at the latest
register on placement estimates. Clusters of 32 sinks within 25 um, LVT
buffers from BUFx4 to BUFx24 and a BUFx24 root took a level out. Clusters of
16 sinks added 100 buffers and 13 ps. Clock wires were estimated on M5 in
every try.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Insertion at SS (ps)
     - Skew in the tree (ps)
   * - 24 sinks, 20 um, up to BUFx12f
     - 602
     - 5 to 6
     - 187 to 206
     - 19
   * - 16 sinks, 15 um
     - 714
     - 5 to 6
     - 183 to 208
     - 25
   * - 32 sinks, 25 um, BUFx4 to BUFx24
     - 403
     - 4 to 5
     - 178 to 195
     - 17

The second netlist of the day, on which the flow now runs, gave 367 buffers
and 172 to 205 ps with the same settings. On the routed and extracted tile
the sign-off run measured a mean register arrival of 174 ps at SS, 130 ps at
TT and 106 ps at FF, 31 ps of skew and at most 29 ps of clock slew. The
insertion of the latest register at SS, with the late derate, is 196 ps::

   rise -> rise
       min     max
      0.00    0.00 source latency
    144.47  195.98 latency

The flat insertion and skew across the boundary are not measured here, since
the top is not routed yet.
