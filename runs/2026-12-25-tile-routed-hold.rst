Tile hold after routing
=======================

Hold is repaired at FF after the clock tree and again on the global routes,
each time to 15 ps, with the scan paths included because the flow leaves
``scan_en`` free. That took 3,904 buffers after the tree and 474 more on the
global routes. Most of them sit on scan paths (flip-flop output straight into
the next scan input) and on the inputs, whose registers are clocked up to
20 ps after the mean arrival that the port budgets count from.

On the extracted wires of the first detailed route the worst hold slack at
FF fell from 15.0 ps to 12.2 ps. The worst path ran from ``scan_in[0]``
through its port buffer into ``u_input.wgt_data_q[0]``. Flat timing at the
top reads hold inside a block a few ps worse still, so a third round now
repairs hold on the extracted wires to 10 ps, inside the incremental global
route, and the detailed router wires the changed nets around the standing
wires.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold at FF (ps)
     - Setup at SS (ps)
     - Hold buffers
     - Utilization
   * - global routes, after repair
     - 15.0
     - 29.2
     - 4,378
     - 69.1%
   * - first detailed route, extracted
     - 12.2
     - 35.7
     - 4,378
     - 69.1%
   * - after the round on extracted wires
     - 13.5
     - 35.6
     - 4,733
     - 69.5%
   * - sign-off extraction
     - 13.6
     - 46.4
     - 4,733
     - 69.5%

The second detailed route left no violation, and the sign-off routing and
DRC checks found none in the final layout. The database is written after the
second detailed route, so the extraction between the two routes does not
reach the written wires.

A first reading of the finished tile showed -6.3 ps of hold at FF. That
session had extracted the wires without handing them to the timer, and the
figure had no wire delay in it. The finishing stage now reads its own SPEF
back before it reports.
