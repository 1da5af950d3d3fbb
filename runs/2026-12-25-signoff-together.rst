Both levels signed off together
===============================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit f169103 with an empty build folder. It built the tile and the top
from synthesis to GDS, ran the whole sign-off of each, then the project's
checks on the final netlists and the power reports. The tile's layout came
out byte for byte as signed off before, and the top's as the scratch build
of 11:08 (the buffering and clock-trunk records).

Verdicts::

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS lra_unit: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures written to the record (``runs/signoff.csv``)::

   lra_tile: setup_slack_ns=0.04644 hold_slack_ns=0.013558 cell_area_um2=4660.3 power_mw=6.554
   lra_unit: setup_slack_ns=0.10517 hold_slack_ns=0.012922 cell_area_um2=7009.5 power_mw=137.09
             synth_cells=26338 wire_length_um=1.2099e+06 products_per_lane_cycle=8.0181

.. list-table::
   :header-rows: 1

   * - Figure
     - Top at freeze (06:58)
     - Top now
   * - Setup at SS, func / shift
     - +57.6 / +521.5 ps
     - +105.2 / +460.1 ps
   * - Hold at FF
     - +13.2 ps
     - +12.9 ps
   * - Static drop, VDD / VSS
     - 1.29% / 1.34%
     - 1.62% / 1.46%
   * - Power at TT, with the tiles
     - 137.6 mW
     - 137.1 mW
   * - Placed cells, cell area
     - 57,841, 7,309.3 um²
     - 48,823, 7,009.5 um²
   * - Wire length
     - 1,238,590 um
     - 1,209,910 um
   * - Flat insertion and skew at SS
     - 401.0, 72.7 ps
     - 425.3, 85.2 ps
   * - S3, results and ``fill_ready``
     - +1.5, +30.7 ps
     - +10.4, +31.0 ps
   * - Flat hold at FF
     - -8.5 ps (106 outputs)
     - -19.5 ps (131 outputs)

The project's checks on the final netlists::

   reset xcheck lra_tile: PASS (RTL and final netlist)
   reset xcheck lra_unit: PASS (RTL and final netlists)
   scan shift lra_tile: PASS (4 chains, 1,802 to 1,804 flops)
   scan shift lra_unit: PASS (9 chains, 84 to 8,117 flops)
   slvt share: 0.00% SLVT of 27,189 (tile) and 266,335 (flat) cells: PASS
   flat timing: func SS setup +35.5, func FF hold -19.5 (131 ends), shift SS setup +455.8, shift FF hold -19.5: FAIL
   clock flat: SS insertion 425.3 ps, skew 85.2 ps, results +10.4 ps and fill_ready +31.0 ps from the port: PASS
   idle power: 12.64 mW idle against 99.97 mW at full load, 12.6% (limit 15%): PASS
   power reports: 129.97 mW full load and 42.64 mW idle at TT with the SRAMs at 3 mW each

make signoff exited 1, on flat timing alone, after 116.5 minutes at eight
threads. The views of ``make handoff`` followed in the same build (1 min
31 s), once the stand-alone constraint writer took each port's
reconvergence credit over its worst paths (commit ce71739): on this layout
``ring_out_valid`` is reached at hold both from ``ring_rst_n`` and from its
register, and the credit of the worst path alone left the copy 6.2 ps
pessimistic there.

The flat hold at the result outputs is the one open item, in the pending
list with its cause; the clock-trunk record gives the three attempts.

Release runs
------------

``signoff run --release`` then ran on the same build, each into a folder of
its own, the tile at four threads (18 min) and the top at eight (70 min),
the top's beside the project's checks::

   SIGNOFF PASS lra_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS lra_unit: 31 passed; not applicable: frozen, antenna, rebuilt

At the release the record compares the figures with ``runs/signoff.csv``
(14 and 20 items passed) and ``levels`` checks the tile's whole run under
the top. The release finds nothing open in the sign-off command's checks.
The project's flat hold at the result outputs is its own check and stays in
the pending list.
