date_time,level,stage,wns_ns,tns_ns,hold_worst_ns,overflow,drc,core_area_um2,utilization_pct,note
2026-12-25 00:55,lra_tile,cts,0.043,0.000,0.015,,,6739.0,68.4,first tree with 24-sink clusters: 602 buffers and 187 to 206 ps insertion; placement estimates
2026-12-25 00:58,lra_tile,cts,0.037,0.000,0.015,,,6739.0,68.3,32-sink clusters of 25 um with LVT buffers up to x24: 403 buffers and 178 to 195 ps insertion
2026-12-25 01:01,lra_tile,final,0.036,0.000,0.0135,0,0,6739.0,69.5,routed with the hold round on extracted wires; fill and GDS; timing extracted in the flow
2026-12-25 01:12,lra_tile,signoff,0.046,0.000,0.0136,0,0,6739.0,69.5,every check of the layout passes; FAIL only on stale pending rows; mutants 83% and record open
2026-12-25 02:05,lra_tile,signoff,0.046,0.000,0.0136,0,0,6739.0,69.5,SIGNOFF PASS with --record; mutants 29 of 30
2026-12-25 00:58,lra_unit,place,-0.054,-0.123,0.031,0,,135112.0,56.9,views of a scratch tile run; all failing endpoints but one are scan_en and test_mode into the tiles
2026-12-25 01:35,lra_unit,place,-0.035,-0.373,0.021,,,135112.0,56.5,views of the routed tile; every logic path met, 16 failing endpoints all scan_en and test_mode
2026-12-25 02:00,lra_unit,place,0.068,0.000,0.0049,,,135112.0,56.8,scan_en and test_mode setup left to the shift mode in the flow constraints; raw reset kept off the fill and drain logic
