Top rebuilt for the RTL freeze
==============================

The first whole sign-off of the routed top left equivalence, the RTL match
and the static drop open, and the project's flat checks failed on the
stream outputs counted from the clock port and on flat timing. This record
covers the RTL changes and the layout runs that followed, on the tile
signed off before (unchanged).

Causes and fixes
----------------

The layout rewired the 32 tile ``scan_in`` pins that the RTL tied low. The
RTL now feeds tile *k* from ``scan_in[k]`` and joins the tile's four chains,
and the stitch hangs the top's flops of chain *k* behind the tile's last
scan output. Equivalence and the RTL match then passed on the first routed
layout (``signoff run --only ir,equiv,rtl``).

The static drop of 2.41% (VDD) and 2.56% (VSS) sat in the M5 to M7 straps
and the rails of the column's dense logic. On that layout, with the same
power map and feed points, a tenth of the resistance on M8 and M9 gave
2.05%, on the rails 1.75%, and on M5 to M7 with the vias below 1.25%. The
grid rebuilt on the routed database with M5 and M6 straps every 5.4 um
dropped 1.47%, so the pitch of those two layers was halved. The routed top
of 05:31 dropped 1.29% on VDD and 1.39% on VSS (limit 2%).

Counted from the ``core_clk`` port, the result outputs missed their budget
(design review S3) by 137.6 ps at SS, because nothing in the flow timed
them so and their registers lay up to 54 um from the pins. The flow
constraints now also time them against an ideal clock at the port. The
registers then sit at the pins, and the layout of 05:31 met the budget from
the port by 32.6 ps.

Flat timing failed setup by 5.4 ps on ``fill_kind`` into the enables of the
fill buffer's 518 data registers. These now load on every transfer, since a
beat of a bad kind lands only in an empty entry, and the kind check stays
on the count. Flat setup then passed with 19.1 ps.

What failed on the way
----------------------

The tree builder put the top's registers 30 ps earlier in one placement than
in the next and left the two middle tiles of the south row about 40 ps
early. The run of 05:54 read a flat skew of 103.6 ps (limit 100). A balance
step after the tree now adds delay cells at early tile pins and ahead of the
top's own branches, and the flat skew stayed at 71 to 73 ps since.

Flat timing takes its port reference, the mean register arrival, over every
register of the top and the tiles. On the routed top it came about 100 ps
later at SS and 35 ps later at FF than in the top's view, where each tile
counts by its pin. So flat timing reads every input later and every output
hold shorter than the flow and sign-off do::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_ring.u_core_reset.second_stage$_DFF_PN0_/RESETN
                         300.0  711.1 v input external delay
                               1133.0   data arrival time
                               1111.0   data required time
                                -22.0   slack (VIOLATED)

Once the tree stands, the flow constraints let the core inputs arrive
100 ps later, which closed flat setup in both modes. The result outputs
stay the one flat miss. Their registers are clocked about 50 ps before the
flat reference, so that they meet the budget from the port, and each delay
cell that holds an output longer at FF costs about twice its delay at SS.
Holding them 35 ps longer in the flow left both the hold and the port
budget unmet (run of 06:22), and raising the input delays before the tree
as well moved the top's registers to 385 ps (run of 06:40, stopped after
the tree). A mistaken sign on the first hold margin had relaxed the hold
instead (run of 06:12).

The GDS of the layout of 06:58 put the four mirrored tiles of the south row
off their places, which sign-off's lvs found (``gds/cells``). The layout
reader had looked for the tile's LEF beside the DEF and taken the tile as a
dummy macro without a size. The merge now passes absolute LEF paths and
stops on a used cell that no LEF defines.

Results
-------

Figures from the project's own checks on the routed top of 06:58, at SS
unless given otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of 02:50)
     - After (layout of 06:58)
   * - Static drop, VDD and VSS (limit 2%), sign-off
     - 2.41% and 2.56%
     - 1.29% and 1.34%
   * - Flat clock insertion and skew
     - 395.8 ps and 65.5 ps
     - 401.0 ps and 72.7 ps
   * - Result and fill_ready outputs from the clock port
     - −137.6 ps and −157.6 ps
     - +1.5 ps and +30.7 ps
   * - Flat setup, func at SS
     - −5.4 ps
     - met, no violation (shift met)
   * - Flat hold, FF
     - −0.3 ps (``scan_out[2]``)
     - −8.5 ps at 106 result outputs
   * - Scan shift, every chain of the final netlists
     - pass
     - pass (tile 4 chains, top 9 chains of 84 to 8,117 flops)
   * - Four-state reset, RTL and final netlists
     - pass
     - pass
   * - SLVT share
     - 0%
     - 0%

The flat hold at the result outputs stands in signoff/pending as
``flat_timing``.

Whole sign-off
--------------

The whole run of 07:04 on this layout failed only crossings, on the
shift-mode reset entry that still named ``core_rst_n``, which the shift
constraints hold inactive::

   FAIL  crossings    9 of 10 items passed, 2227 s
           fail reset/core_rst_n#2: core_rst_n: matches no crossing that an earlier entry has not taken

With the entry naming ``ring_rst_n`` alone, the whole run of 08:05 with
``--record`` passed every check (figures in runs/signoff.csv)::

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  rtl          6 of 6 items passed, 221 s
   PASS  crossings    10 of 10 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 1926 s
   PASS  slack        48 of 48 items passed, 2306 s
   PASS  ir           2 of 2 items passed, 2524 s
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS lra_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - 57.6 ps
   * - Setup slack, shift, SS
     - 521.5 ps
   * - Hold slack, FF (func and shift)
     - 13.2 ps
   * - Static drop, VDD and VSS
     - 1.29% (9.03 mV at ``u_asc_ram``) and 1.34% (9.35 mV)
   * - Clock slew at the register pins, TT
     - 28.5 ps (limit 60)
   * - Port registers from the mean arrival, SS
     - 12.4 ps (limit 55.6)
   * - Power at TT, workload, with the tiles
     - 137.6 mW
   * - Placed cells of the top, utilization
     - 57,841, 56.8%
   * - DRC and router violations
     - 0 and 0

Not run here: the antenna check (the kit has no antenna rules) and the
frozen check (no ECO yet).
