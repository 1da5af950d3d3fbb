Top placement with the routed tile's views
==========================================

The first placements of ``lra_unit`` missed setup at SS by 35 to 54 ps. The
worst endpoints were all of one kind::

   u_tile0/scan_en (lra_tile)            783.3  818.1  -34.8 (VIOLATED)
   u_tile3/scan_en (lra_tile)            784.4  815.1  -30.7 (VIOLATED)
   u_bcast_west.act_data_q[42]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R) 1002.7 1024.9  -22.2 (VIOLATED)
   u_tile4/test_mode (lra_tile)          810.0  827.1  -17.1 (VIOLATED)

The flow constraints leave ``scan_en`` and ``test_mode`` free so that the
shift paths get hold repair, and so timed their setup at the 1.111 ns core
period with 445 ps of input delay. Neither is timed so in sign-off: the func
mode holds both at 0 and the shift mode runs at 10 ns. Every logic path
already met with the routed tile's views. The flow constraints now take the
setup of paths from these two ports out and keep their hold. In the same
round the raw core reset was taken off the fill and drain logic (it now
gates only ``fill_ready`` and ``res_valid`` at the ports), which does not
change timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - WNS
     - TNS
     - Worst hold
     - Cells
   * - 00:58
     - scratch tile run
     - −54.2 ps
     - −123.4 ps
     - +30.9 ps
     - 64,505
   * - 01:35
     - routed tile
     - −34.8 ps
     - −372.5 ps
     - +20.8 ps
     - 55,949
   * - 02:00
     - routed tile
     - met (worst core_clk endpoint +67.7 ps)
     - 0
     - +4.9 ps
     - 61,790

The figures are placement estimates with ideal clocks and the typical-only
SRAM views. The top's clock tree is not built yet, so the port budgets
(500 ps fill, 555 ps result) have not been timed against a real clock
arrival.
