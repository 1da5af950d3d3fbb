date_time,level,stage,wns_ns,tns_ns,hold_worst_ns,overflow,drc,core_area_um2,utilization_pct,note
2026-12-25 00:55,lra_tile,cts,0.043,0.000,0.015,,,6739.0,68.4,first tree with 24-sink clusters: 602 buffers and 187 to 206 ps insertion; placement estimates
2026-12-25 00:58,lra_tile,cts,0.037,0.000,0.015,,,6739.0,68.3,32-sink clusters of 25 um with LVT buffers up to x24: 403 buffers and 178 to 195 ps insertion
2026-12-25 01:01,lra_tile,final,0.036,0.000,0.0135,0,0,6739.0,69.5,routed with the hold round on extracted wires; fill and GDS; timing extracted in the flow
2026-12-25 01:12,lra_tile,signoff,0.046,0.000,0.0136,0,0,6739.0,69.5,every check of the layout passes; FAIL only on stale pending rows; mutants 83% and record open
2026-12-25 02:05,lra_tile,signoff,0.046,0.000,0.0136,0,0,6739.0,69.5,SIGNOFF PASS with --record; mutants 29 of 30
2026-12-25 00:58,lra_unit,place,-0.054,-0.123,0.031,0,,135112.0,56.9,views of a scratch tile run; all failing endpoints but one are scan_en and test_mode into the tiles
2026-12-25 01:35,lra_unit,place,-0.035,-0.373,0.021,,,135112.0,56.5,views of the routed tile; every logic path met, 16 failing endpoints all scan_en and test_mode
2026-12-25 02:00,lra_unit,place,0.068,0.000,0.0049,,,135112.0,56.8,scan_en and test_mode setup left to the shift mode in the flow constraints; raw reset kept off the fill and drain logic
2026-12-25 01:50,lra_unit,route,-0.0835,-0.2755,-0.0163,659,,135112.0,59.5,stopped at global route: the electrical repair buffered 40276 nets against crosstalk over the tiles and the incremental route overflowed (GRT-0232)
2026-12-25 02:02,lra_unit,route,0.0077,0.000,0.0150,134,,135112.0,56.9,stopped in detailed route: 2901 SRAM and tile pins off the routing tracks (DRT-0073); macros now snapped to tracks
2026-12-25 02:24,lra_unit,final,0.0313,0.000,0.0161,0,0,135112.0,,first routed top: SRAMs on a shared leaf net put 14 registers 60 ps late; whole sign-off stopped for the next layout
2026-12-25 02:50,lra_unit,final,0.0159,0.000,0.0159,0,0,135112.0,57.1,own leaf buffer for each SRAM; setup repaired once more on the routed wires; flat insertion 395.8 ps and skew 65.5 ps at SS
2026-12-25 04:10,lra_unit,signoff,0.0085,0.000,0.0156,0,0,135112.0,57.1,every layout and timing check passes; FAIL on 18 stale pending rows; open: equiv and rtl (tile scan_in pins), ir 2.56%, sdc shift max_delay, record
2026-12-25 04:50,lra_unit,signoff,0.0085,0.000,0.0156,0,0,135112.0,57.1,timing checks rerun with the shift mode holding core_rst_n: sdc, constrained, exceptions, slack and clocks pass
