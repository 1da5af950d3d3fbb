First whole sign-off of the routed tile
=======================================

The tile was taken from its placed database through the clock tree, routing,
fill and GDS, and the whole sign-off configuration of ``lra_tile`` was run on
the result. Every check of the layout, timing, logic and decks passed. The
verdict is still FAIL, because the pending list names 23 checks of the tile
that were pending only because the flow stopped after placement, and the
sign-off command fails a pending row under which nothing fails. The verdict
and the failing checks::

   FAIL  routing      5 of 6 items passed, 162 s
           fail pending/*: nothing fails under the pending row lra_tile:routing: remove the row
   FAIL  slack        30 of 31 items passed, 240 s
           fail pending/*: nothing fails under the pending row lra_tile:slack: remove the row
   OPEN  mutants      1 of 2 items passed, 672 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lra_tile: run once with --record, and commit it
   SIGNOFF FAIL lra_tile (not signed off): 4 passed; failed: coverage, gatesim, equiv, rtl,
     structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
     corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions;
     open: mutants, record

Each of the 23 failed checks has exactly one failing item, ``pending/*``,
of the form shown for routing and slack. The rows of ``lra_tile`` for these
checks must leave the pending list. The rows for mutants (the bench catches
25 of 30 mutants, against a bar of 85%) and record stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - 46.4 ps
   * - Hold slack, FF (func and shift)
     - 13.6 ps
   * - Setup slack, shift, SS
     - 3,685 ps
   * - Mean clock arrival, SS / TT / FF
     - 174 / 130 / 106 ps
   * - Clock skew
     - 31 ps
   * - Port skew
     - 11 ps
   * - Clock slew, worst
     - 29 ps
   * - Router and DRC violations
     - 0 and 0
   * - Core area, utilization
     - 6,739 um², 69.5%
   * - Placed cells (fill and taps aside)
     - 27,189
   * - Wire length
     - 113,975 um on M2 to M5
   * - Power on the batch workload, TT
     - 6.55 mW (clock 0.98 mW)
   * - Static drop
     - 0.25% (limit 1%)

Notes of the run that bound what was checked:

* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
* The DRC deck ran on 36 of the die's 72 windows of 10 um. Its 15,819
  markers lie in 9 rules that stock blocks break too, and are not judged.
* The kit has one set of RC rules for the slow and the fast corner.
* Power comes from a workload run without cell delays, so glitch power is
  left out. The drop is static, fed over the 11 M6 supply pins of each net.
* Neither Liberty nor the constraints limit fanout.

The checks judge the tile alone. Its flat insertion, skew and hold inside
the top, and the idle against full-load power, are for the project's own
scripts once the top is routed on these views.
