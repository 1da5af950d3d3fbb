First routing of the top
========================

The top was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS. Four faults stopped or spoiled the first
attempts.

Electrical repair at global route. The stage first called the electrical
repair on the global routes, as the tile's does. On the top it found 59,525
nets to mend, most of them wires over the tiles that it took to need sharper
edges against crosstalk, and inserted 43,013 buffers. Setup fell to
-2,839 ps before repair and -1,113 ps after it, and the incremental global
route stopped with GRT-0232 (congestion too high). The stage no longer runs
the electrical repair. The placement and clock tree stages repair slew and
capacitance, and the final layout has no violation of either.

Setup repair undone. Without the electrical repair, setup at global route
was -83.5 ps on the adapter bus into ``u_tile3`` (``u_adapter.bus_data[38]``
to ``u_tile3/adp_data[38]``, fourteen BUFx2 and BUFx3 stages). The repair
printed +41.5 ps in its own table, but the timer read -83.5 ps right after
it, with every cell of the path unchanged. Trial runs on the same database:

.. list-table::
   :header-rows: 1

   * - Setup repair at global route
     - Worst setup slack after it (ps)
   * - default moves
     - -83.5
   * - without the last rounds
     - -83.5
   * - sizing and buffering only
     - +7.8
   * - unbuffer, size, swap, buffer, Vt swap, clone and split, no cell moves
     - +37.1

The stage now uses the fixed sequence of moves of the last row. On the final
layout it still left -107.7 ps into ``u_res_ram`` from ``u_tile4/out_data``
at global route, and the extracted wires read -14.1 ps. A setup repair on the
routed layout, ahead of the last hold round, brought the top to +15.9 ps.

SRAM and tile pins off the tracks. The first detailed route stopped with
DRT-0073: 2,901 pins of the SRAMs and tiles had no access point. The
floorplan placed every macro exactly at its computed corner, which put the
SRAMs' M4 pins between the M4 tracks (48 nm pitch) and the tiles' M3 and M5
pins between theirs. The floorplan now lets the placer move each macro onto
the tracks, by at most 72 nm for a tile and 24 nm for an SRAM.

Overflow. With the tracks of M2 to M7 derated by 0.25, the global route kept
659 tracks of overflow on 600 gcell edges, at 0.15 it kept 148 and at 0.05
still 17, all beside the tiles' pin edges, while the die used 17% of its
tracks. The global route keeps every track now and ends with no overflow.
The detailed route then clears 6,589 markers of its first pass in twelve
rounds, and ends with none.

.. list-table::
   :header-rows: 1

   * - Stage (final layout)
     - SS setup (ps)
     - SS TNS (ps)
     - FF hold (ps)
     - Overflow
     - Router markers
   * - clock tree, placement estimates
     - 2.8
     - 0.0
     - 15.0
     -
     -
   * - global route, before repair
     - -107.7
     - -266.0
     - 4.6
     - 0
     -
   * - routed and extracted, before the last round
     - -14.1
     - -14.1
     - 13.6
     -
     - 0
   * - final, extracted
     - 15.9
     - 0.0
     - 15.9
     -
     - 0

The antenna check finds nothing, since the kit has no antenna rules. The
SRAMs have no layout in the kit and stay empty cells in the GDS, where the
routed tile's GDS replaces its abstract.
