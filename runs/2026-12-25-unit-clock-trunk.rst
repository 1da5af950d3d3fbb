Top clock trunk against the result-output window
================================================

Flat timing holds the result outputs at FF against the mean arrival over
every register of the unit, which is a tile register, and design review S3
wants them valid 521 ps after the ``core_clk`` edge at SS. On the layout of
06:58 the result registers were clocked at 331 to 334 ps and the outputs
met S3 by 1.5 ps, while flat hold missed by 8.5 ps at 106 outputs.

Cause
-----

The window between the two checks shrinks as the tile registers come later
at FF relative to the result registers. At SS the tile registers sat about
20 ps after the result registers, at FF about 40 ps after them, because
their branches cross up to 400 um of wire, whose delay does not scale with
the corner, while the top's registers are reached mostly through cells. The
output paths themselves scale with the cells: a hold buffer on an output
(``BUFx2_ASAP7_75t_R``) costs 29 to 31 ps at SS for 13 ps at FF. Read from
the flat clock check and the flat paths of that layout::

   result clock_group top 7215 328.3 339.9 353.5          (SS)
   result clock_group u_tile4 7214 369.9 389.8 401.0      (SS)
   result output result 130 330.9 334.2 519.5 1.5         (SS)
   u_drain.data[36] -> res_data[36]  arrival 249.1, required 257.6, slack -8.5 (FF)

Moving the result registers' clock helps neither check, since what it gives
one at SS it takes from the other at FF. Only a tile reference that comes
earlier at FF widens the window, that is a shorter, less wire-bound trunk
to the tiles.

Attempts
--------

Each layout below ran from placement to the routed and extracted database
in a scratch build folder, with the flat clock and flat timing checks on
the result.

1. Clock trunks on M6 and M7 only (a quarter of M2's resistance per
   micron), a rule of double width and spacing on the branches from the
   root to the tile pins, and the eight tile gates moved onto the root
   buffer's net, since the tree builder had hung six of them behind leaf
   buffers of the top's own tree, up to 50 ps after the root.
2. Each tile branch rebuilt after the tree as a chain of ``BUFx24`` cells at
   most 120 um apart, from the gate up the middle of the die to a lane in
   the spine and along it to the tile pin, with double width and spacing
   on M4 to M7, the gates again on the root net.
3. The tree of the signed-off flow on the new placement, which keeps no
   trial buffers (3a), and then (3b) flow constraints that follow the flat
   checks more closely: the stream outputs held 30 ps longer than their
   budgets (20 before), the budgets from the clock port kept 10 ps in hand,
   and ``core_rst_n`` timed 40 ps later instead of 100, since the full
   offset closed the window of its port-to-port path to ``res_valid`` and
   the repair then left hold there at -24.4 ps in the flow's view.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tile registers, mean, SS (ps)
     - Flat insertion, SS (ps)
     - Flat skew, SS (ps)
     - S3 result (ps)
     - Flat hold, FF (ps)
   * - 06:58, signed off
     - 371 to 390
     - 401.0
     - 72.7
     - +1.5
     - -8.5
   * - attempt 1
     - 400 to 444
     - 454.7
     - 86.2
     - +5.6
     - -23.3
   * - attempt 2
     - 426 to 456
     - 467.4
     - 102.5
     - +9.6
     - -38.5
   * - attempt 3a
     - 377 to 404
     - 414.9
     - 67.7
     - +4.6
     - -11.9
   * - attempt 3b
     - 380 to 414
     - 425.3
     - 85.2
     - +10.4
     - -19.5

Neither change brought the tile pins earlier. On the routed chain of
attempt 2 each ``BUFx24`` stage of 84 to 127 um took 31 to 54 ps at SS,
about 0.45 ps per micron, the same as the builder's stages, so on this
extraction the trunk delay is set by the wire and its via stacks more than
by the strength or spacing of the buffers. Both attempts left the tile pins
within 15 ps of each other only by estimate: routed, they spread over 37 to
44 ps, because the placement estimate prices the trunks by other layers
than the router takes.

Attempt 3b moved the outputs along the same trade as before. Its worst flat
hold, ``res_data[58]``, has no hold buffer: launched at 197.0 ps at FF, it
reaches the pin at 245.0 ps against a reference register clocked at 259.4
ps. In the flow's view the same output keeps 32.1 ps of setup from the
port at SS, less than the 2.5 ``BUFx2`` cells (about 75 ps at SS) that
15 ps of hold at FF would take, so the repair takes its hold buffers back
(RSZ-9487). From 3a to 3b, 5.8 ps more on S3 cost 7.6 ps of flat hold, and
the tile registers came a few picoseconds later with the new placement.
Both figures at 15 ps or more need the tile
registers about 10 ps earlier at FF than the result registers' clock allows
today, which the trunk cannot give on this extraction. The flat hold at the
result outputs therefore stays open, with the layout of attempt 3b carried
into the final build because it keeps the larger margin on S3, which the
flat clock check fails on.
