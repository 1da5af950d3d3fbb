Top buffering after the census
==============================

The census of the signed-off top (``make census-unit``) counted 57,841
placed cells against 26,220 synthesized, and 27,804 of them repair buffers.
Most were ``rebuffer`` cells: timing-driven global placement tries buffers
and sizes between its rounds and kept them (GPL-0107, +64% cell area), and
the later repair only resized them. They stood every 25 to 35 um along the
arms and buses, and the adapter bus to ``u_tile3`` ran through fourteen::

   repair buffers by name                 cells   area (um2)
   rebuffer*                              28,561 at placement, 23,619 routed
   activation arms, repeaters to tiles    547 nets   5,731 buffers   33.9 um/stage
   scan_en tree                             1 net      866 buffers   chain of 23

Cause and fix
-------------

Global placement stays timing-driven but keeps none of its trial buffers
(``-keep_resize_below_overflow 0``), so the design-rule and setup repair
after it place the repeaters. That repair now prices signal wires as M4 and
M5, the layers that the router gives the nets it buffers, instead of the
kit's mean of M2 and M3. ``scan_en`` then gets a tree of large buffers
(``BUFx24`` and ``BUFx16f``) from the repair instead of chains of small ones.

Two further changes were tried on the same placement and left out, since
neither changed the number of repeaters: barring ``BUFx2`` to ``BUFx5``
during the repair (18,097 buffers against 18,407) and a wire limit of 200 um
(18,606). The remaining repeaters, mostly ``BUFx3`` and ``BUFx4`` about 30 to
46 um apart, are what the repair inserts for slew and load at SS on these
nets.

.. list-table::
   :header-rows: 1

   * - Top
     - Signed off (06:58)
     - Final build
   * - Placed cells after placement
     - 60,301
     - 45,383
   * - Placed cells, routed
     - 57,841
     - 48,823
   * - Repair buffers, routed
     - 27,804
     - 18,530
   * - Hold buffers, routed
     - 2,967
     - 3,042
   * - ``scan_en`` tree
     - 866
     - 314
   * - Cell area, routed
     - 7,309.3 um²
     - 7,009.5 um²

Figures are from ``make census-unit`` on the two layouts (``CENSUS_STAGE``
place and final). The final build is that of ``make signoff`` at commit
f169103, whose layout equals the scratch build of 11:08 byte for byte.
Timing of that layout is in the clock-trunk record and the sign-off record.
