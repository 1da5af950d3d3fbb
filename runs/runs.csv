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
2026-12-25 05:31,lra_unit,final,0.0327,0.000,0.0134,0,0,135112.0,57.0,tile chains joined in the RTL; M5 and M6 straps every 5.4 um; stream outputs timed from the clock port in the flow; flat S3 +32.6 ps and skew 75.1 ps; flat hold -16.7 ps at the result outputs; ir 1.29% VDD and 1.39% VSS
2026-12-25 05:54,lra_unit,final,0.0825,0.000,0.0131,0,0,135112.0,56.8,a later hold line in the flow constraints ousted the port-clock budget of the stream outputs; top registers 30 ps earlier; flat skew 103.6 ps and S3 -115.2 ps
2026-12-25 06:12,lra_unit,final,0.0335,0.000,0.0118,0,0,135112.0,57.0,trunk balance after the tree (two delay cells at the south-middle tiles); flat skew 73.0 ps and S3 +35.0 ps; the output hold margin had the wrong sign and relaxed hold (flat -19.6 ps)
2026-12-25 06:22,lra_unit,final,-0.0169,-0.587,-0.0144,0,0,135112.0,57.0,outputs held 35 ps longer on top of the 15-ps hold margin: the flow could not meet both that and the port-clock budget of the stream outputs
2026-12-25 06:31,lra_unit,final,0.0055,0.000,0.0078,0,0,135112.0,57.0,outputs held 20 ps longer: flat S3 +5.5 ps and skew 71.1 ps; flat setup -22.0 ps core_rst_n into the ring's core-reset synchronizer and hold -6.7 ps at res_last
2026-12-25 06:40,lra_unit,cts,-0.0087,-0.377,-0.0365,,,135112.0,,stopped after the tree: core inputs timed 100 ps later already in synthesis and placement moved the top registers to 385 ps; hold at the outputs and the port-clock budget could not both be met
2026-12-25 06:58,lra_unit,final,-0.0650,-0.087,0.0002,0,0,135112.0,57.0,inputs 100 ps later after the tree only; WNS and hold by the flow constraints (core_rst_n to res_valid at +100 ps); flat setup passes; flat hold -8.5 ps at res_data; S3 +1.5 ps; flat skew 72.7 ps
2026-12-25 09:13,lra_unit,signoff,0.0576,0.000,0.0132,0,0,135112.0,56.8,SIGNOFF PASS with --record on the layout of 06:58; the run of 07:04 failed only crossings on a stale shift-mode reset entry
2026-12-25 10:20,lra_unit,final,-0.0073,-0.0073,-0.0233,0,,135112.0,,scratch build: clock trunks on M6 and M7 with a double-width rule and the tile gates on the root net; tile registers later (400 to 444 ps SS); flat hold -23.3 ps; S3 +5.6 ps
2026-12-25 10:45,lra_unit,final,-0.0100,-0.0100,-0.0258,0,0,135112.0,,scratch build: tile branches rebuilt as BUFx24 chains of at most 120 um; 0.45 ps/um as before; flat skew 102.5 ps (fail); flat hold -38.5 ps
2026-12-25 10:53,lra_unit,final,-0.0091,-0.0091,-0.0244,0,,135112.0,,scratch build: signed-off tree on a placement that keeps no trial buffers; 49,421 placed cells (57,841); flat hold -11.9 ps; S3 +4.6 ps; core_rst_n to res_valid hold -24.4 ps in the flow's view
2026-12-25 11:08,lra_unit,final,0.0004,0.000,-0.0214,0,0,135112.0,56.7,scratch build: flow outputs held 30 ps, port-clock budgets 10 ps in hand, core_rst_n 40 ps later; 48,823 placed cells; S3 +10.4 ps; flat hold -19.5 ps; sign-off slack passes (hold +12.9 ps FF)
2026-12-25 11:45,lra_tile,signoff,0.046,0.000,0.0136,0,0,6739.0,69.5,make signoff on a clean clone of f169103: layout equal to the signed-off one; SIGNOFF PASS with --record (28 checks)
2026-12-25 11:53,lra_unit,final,0.0004,0.000,-0.0214,0,0,135112.0,56.6,make signoff on a clean clone of f169103: layout equal to the scratch build of 11:08; 48,823 placed cells
2026-12-25 13:07,lra_unit,signoff,0.1052,0.000,0.0129,0,0,135112.0,56.6,SIGNOFF PASS with --record (30 checks); own checks pass but flat hold -19.5 ps at the result outputs; idle power 12.6%
2026-12-25 12:10,lra_tile,release,0.046,0.000,0.0136,0,0,6739.0,69.5,signoff run --release on the clean build: SIGNOFF PASS (29 checks)
2026-12-25 14:17,lra_unit,release,0.1052,0.000,0.0129,0,0,135112.0,56.6,signoff run --release on the clean build: SIGNOFF PASS (31 checks)
2026-12-25 17:03,lra_unit,cts,-0.0141,-1.3211,-0.0161,,,135112.0,57.0,scratch build r1: stream registers on a branch of three long-wire stages and three BUFx4 delay cells; flat at placement parasitics: results hold +4.2 ps and S3 -4.1 ps; the estimate puts the branch about 30 ps late at SS
2026-12-25 17:13,lra_unit,final,0.0087,0.000,-0.0188,0,,135112.0,,scratch build r2: two delay cells; flat hold -14.4 ps at 109 ends; S3 +27.6 ps; flat skew 113.7 ps (fail); port buffers left by repair differ by 34 ps at SS
2026-12-25 17:23,lra_unit,final,0.0024,0.000,-0.0195,0,,135112.0,,scratch build r3: fixed gate and BUFx6f port buffer at each stream output and a hub stage; tile tree with a 60 ps skew limit; flat hold -3.1 ps; S3 +46.9 ps; flat skew 74.0 ps
2026-12-25 17:31,lra_unit,final,-0.0168,-0.0168,-0.0067,0,,135112.0,,scratch build r4: even strips and sized leaf buffers; three delay cells; flat hold +13.3 ps; S3 +20.3 ps; flat skew 63.1 ps
2026-12-25 17:38,lra_unit,final,-0.0195,-0.0259,-0.0112,0,,135112.0,,scratch build r5: r4 from the floorplan with the new tile's views; flat hold +9.3 ps; S3 +28.3 ps; flat skew 71.1 ps; the flow's misses are on core_rst_n to the handshake outputs
2026-12-25 17:50,lra_unit,final,0.0131,0.000,0.0045,0,,135112.0,,scratch build r6: flow offsets from the flat figures (outputs 25 ps; inputs 20 ps later for hold; S3 budgets without margin); flat hold +4.5 ps; S3 +28.1 ps; sign-off hold then missed by 3.2 ps at 37 fill inputs
2026-12-25 17:57,lra_unit,final,-0.0004,-0.0004,0.0028,0,,135112.0,,scratch build r7: stream gates left to repair and a BUFx12f hub; S3 +2.7 ps after repair resized a gate; undone
2026-12-25 18:31,lra_unit,final,-0.0155,-0.0361,-0.0035,0,,135112.0,,scratch build r8: inputs' hold from the top's mean again; flat hold +2.5 ps (scan_out[5]) and +11.4 ps at the stream outputs; S3 +26.7 ps; flat skew 84.4 ps; sign-off timing of the top passes (--only timing); flow's misses from its input offsets
2026-12-25 17:35,lra_tile,final,0.0498,0.000,0.0137,0,,6739.0,,scratch build: tree with a 60 ps skew limit; mean insertion 167.2 ps SS and 99.8 ps FF (175.1 and 106.6); sign-off timing passes; SLVT clock buffers and other settings of the builder tried at the tree stage (run record of the stream outputs)
2026-12-25 19:03,lra_tile,signoff,0.0573,0.000,0.0136,0,0,6739.0,68.9,make signoff on a clean clone of d61eadf: SIGNOFF PASS with --record (28 checks); tile tree with a 60 ps skew limit; 26,676 placed cells
2026-12-25 20:15,lra_unit,signoff,0.0827,0.000,0.0112,0,0,135112.0,56.6,make signoff on a clean clone of d61eadf (92 min): SIGNOFF PASS with --record (30 checks); every own check passes; flat hold +2.5 ps (stream outputs +11.4 ps); S3 +26.7 ps; idle power 12.8%; layout equal to scratch r8
2026-12-25 19:58,lra_tile,release,0.0573,0.000,0.0136,0,0,6739.0,68.9,signoff run --release on the clean build of d61eadf: SIGNOFF PASS (29 checks)
2026-12-25 20:43,lra_unit,release,0.0827,0.000,0.0112,0,0,135112.0,56.6,signoff run --release on the clean build of d61eadf: SIGNOFF PASS (31 checks)
2026-12-25 21:42,lra_unit,place,0.0119,0.000,,,,135112.0,55.0,scratch v1 on the release 1.1 floorplan: crosstalk cures off; 5165 repair buffers (18407 before); ideal clock
2026-12-25 21:44,lra_unit,place,0.0519,0.000,,,,135112.0,55.0,scratch v2: v1 with the 3333 nets over 100 um on M6 and M7; 5059 repair buffers; +12.3 ps at global route with an ideal clock
2026-12-25 21:47,lra_unit,route,-0.0575,-6.052,-0.0621,19,506418,135112.0,,scratch run a: v2 through the flow; top registers 98 ps late after the tree; detailed route failed with 3.47 million M6 shorts in its first pass and extraction refused the layout
2026-12-25 21:54,lra_unit,final,-0.0251,-0.025,0.0024,0,0,135112.0,,scratch run xa (4 threads): cures off; 8314 repair buffers; only miss core_rst_n to res_valid under the old 100 ps offsets
2026-12-25 21:55,lra_unit,route,-0.0463,-3.170,-0.0335,,,135112.0,,scratch run xb (4 threads): cures off and long nets on M4 to M7; top registers 62 ps late; extraction refused the routed layout
2026-12-25 22:02,lra_unit,final,0.0152,0.000,0.0084,0,0,135112.0,,scratch run b: xa with offsets from sign-off plus 30 ps and the delay count tuned on extracted wires; release 1.1 tile; 9475 repair buffers
2026-12-25 22:06,lra_tile,final,0.0579,0.000,0.0151,0,0,6739.0,,scratch: scan chains by clock leaf and input hold budgets from the flat launch; 1483 hold buffers and 23938 placed cells (4059 and 26676)
2026-12-25 22:11,lra_unit,final,0.0068,0.000,0.0088,0,0,135112.0,,scratch run d: run b on the new tile; 9018 repair buffers; flat hold +6.5 ps and S3 +28.2 ps; sign-off timing pre-check PASS (setup +45.3 and hold +10.7 ps)
2026-12-25 22:19,lra_unit,final,0.0013,0.000,0.0106,0,0,135112.0,,scratch run e: tune over counts and last cells with aims 16 and 8 ps; S3 +1.3 ps at res_last
2026-12-25 22:28,lra_unit,final,0.0066,0.000,0.0069,0,0,135112.0,,scratch run f: gate copies for the ports and S3 aim 12 ps; results' flat hold +22.8 ps and S3 +6.6 ps
2026-12-25 22:32,lra_unit,final,0.0110,0.000,0.0110,0,0,135112.0,,scratch run g: aims 12 and 18 ps; results' flat hold +18.0 ps and S3 +17.0 ps; 8972 repair buffers; sign-off timing pre-check failed one slew item (324 ps against 320)
2026-12-25 22:50,lra_unit,final,-0.0115,-0.014,-0.0376,0,0,135112.0,,scratch run r1: recover_power after setup repair on the tree stage of both levels; 94.22 mW full load; top hold broken; not taken
2026-12-25 22:50,lra_unit,final,-0.0058,-0.006,-0.0338,0,0,135112.0,,scratch run r2: slack beyond the target for area and power in every repair; 94.40 mW full load; top hold broken; not taken
2026-12-25 23:15,lra_unit,final,0.0110,0.000,0.0110,0,0,135112.0,,scratch run h: routed electrical repair with 5% in hand resized the one buffer over the slew limit; flat figures as run g
2026-12-26 00:05,lra_unit,signoff,0.0533,0.000,0.0107,0,0,135112.0,55.6,make signoff on a clean clone of 225ab58 (88 min): SIGNOFF PASS with --record (30 checks); every own check passes; flat hold +8.2 ps (results +18.0 ps); S3 +17.0 ps; 94.40 mW full load and 13.0% idle; 230758 placed cells flat
2026-12-25 23:50,lra_tile,signoff,0.0694,0.000,0.0138,0,0,6739.0,65.9,make signoff on a clean clone of 225ab58: SIGNOFF PASS with --record (28 checks); 1483 hold buffers and 23938 placed cells
2026-12-26 00:32,lra_tile,release,0.0694,0.000,0.0138,0,0,6739.0,65.9,signoff run --release on the clean build of 225ab58: SIGNOFF PASS (29 checks)
2026-12-26 02:06,lra_unit,release,0.0533,0.000,0.0107,0,0,135112.0,55.6,signoff run --release on the clean build of 225ab58: SIGNOFF PASS (31 checks)
2026-12-26 02:58,lra_unit,final,-0.0465,-5.2839,-0.0034,0,0,135112.0,,release 1.3 scratch run a: RTL clock gates with the arms' job gates in the root row; the builder put the top's registers at 431 ps against 393; stream outputs lost their window
2026-12-26 03:04,lra_unit,final,-0.0084,-0.2500,-0.0175,0,0,135112.0,,run b: a with the builder's gate copies; hold -17.5 ps at SS on the stream outputs and a scan hop
2026-12-26 03:20,lra_unit,final,-0.0052,-0.0270,-0.0159,0,0,135112.0,,run e: job gates beside their registers; routed top mean 402.5 ps at SS; S3 -2.6 ps; flat skew 59.3 ps
2026-12-26 03:42,lra_unit,final,-0.0062,-0.1339,-0.0016,0,0,135112.0,,run f: top's tree alone and the tile branches on the gated nets; flat skew 212.6 ps
2026-12-26 03:58,lra_unit,final,0.0114,0.000,0.0114,0,0,135112.0,,run g: tiles' tree first then the top's alone with a lead of 65 ps; S3 +19.6 ps but flat skew 129.8 ps
2026-12-26 04:02,lra_unit,route,,,,,2,135112.0,,run i: tile branches from a tree of the whole design and the top's own tree; detailed routing left 2 violations and extraction refused the layout
2026-12-26 04:12,lra_unit,final,0.0163,0.000,0.0116,0,0,135112.0,56.0,run j: i with M5 pairs at the row ends beside the SRAMs; flat skew 97.1 ps; S3 +25.3 ps; the release layout
2026-12-26 04:47,lra_tile,signoff,0.0694,0.000,0.0138,0,0,6739.0,65.9,make signoff on a clean clone of 45145c4: SIGNOFF PASS with --record (28 checks); tile unchanged since release 1.2
2026-12-26 05:55,lra_unit,signoff,0.0741,0.000,0.0002,0,0,135112.0,56.0,make signoff on a clean clone of 45145c4: SIGNOFF PASS with --record (30 checks); hold figure is the reset removal at the core reset synchronizer (+11.6 ps register hold); 89.19 mW full load and 3.12 mW idle
2026-12-26 06:15,lra_tile,release,0.0694,0.000,0.0138,0,0,6739.0,65.9,signoff run --release on the clean build of 45145c4: SIGNOFF PASS (29 checks)
2026-12-26 07:12,lra_unit,release,0.0741,0.000,0.0002,0,0,135112.0,56.0,signoff run --release on the clean build of 45145c4: SIGNOFF PASS (31 checks)
2026-12-26 08:20,lra_tile,eco,0.0569,0.000,0.0149,0,0,6739.0,65.9,release 1.4 tile ECO on a copy of the release 1.3 build with the final database read from the patched DEF: 21 cells; clock insertion of the views 3.5 to 3.6 ps over release 1.3's; flow's final report
2026-12-26 08:44,lra_tile,eco,0.0579,0.000,0.0151,0,0,6739.0,65.9,release 1.4 tile ECO with the patched DEF's changes applied to the base's own database: views within 0.06 ps of release 1.3's and LEF equal; flow's final report
2026-12-26 08:44,lra_unit,eco,0.0463,0.000,0.0116,0,0,135112.0,56.0,release 1.4 top ECO: delay cell ahead of u_core_rst_sync; removal at FF +39.8 ps by the layout's timer with the sign-off constraints (+7.2 in the base); flow's final report
2026-12-26 10:37,lra_tile,signoff,0.0693,0.000,0.0138,0,0,6739.0,65.9,make signoff on a clean clone of 5372117: lra_tile_satfinite SIGNOFF PASS with --record (29 checks); frozen 21 added 0 removed 0 moved 43 nets rerouted
2026-12-26 10:37,lra_unit,signoff,0.0741,0.000,0.0116,0,0,135112.0,56.0,make signoff on a clean clone of 5372117: lra_unit_satfinite SIGNOFF PASS with --record (31 checks); removal at u_core_rst_sync +32.3 ps at FF; 89.20 mW full load and 3.12 mW idle
2026-12-26 10:51,lra_tile,release,0.0693,0.000,0.0138,0,0,6739.0,65.9,signoff run --release on the clean build of 5372117: lra_tile_satfinite SIGNOFF PASS (30 checks)
2026-12-26 11:52,lra_unit,release,0.0741,0.000,0.0116,0,0,135112.0,56.0,signoff run --release on the clean build of 5372117: lra_unit_satfinite SIGNOFF PASS (32 checks)
2026-12-26 13:30,lra_tile,final,0.0498,0.000,0.0152,0,0,6739.0,67.2,release 1.5 tile with 8 spare clusters (114 spares; reach 28.97 um); 2665 hold buffers; equiv left the 8 spare flops undecided until the reference netlist carried the spare cells
2026-12-26 13:50,lra_tile,final,,,,0,0,6739.0,,scratch: the same flow without the spare stage; 1750 hold buffers
2026-12-26 14:00,lra_tile,final,,,,0,0,6739.0,,scratch: spare gate off the tile's tree and given its own; 3000 hold buffers; not kept
2026-12-26 13:40,lra_unit,final,0.0081,0.000,0.0015,0,0,135112.0,,first top with 55 spare clusters and chains by clock leaf; 4620 hold buffers; flat skew 135.1 ps at SS; results' flat hold -11.9 ps
2026-12-26 13:58,lra_unit,final,0.0079,0.000,0.0016,0,0,135112.0,,tile pins balanced again on extracted wires by arrival; flat skew 108.0 ps
2026-12-26 14:08,lra_unit,final,,,,0,0,135112.0,,tile pins balanced by the view's clock tree path at the pin's slew; flat skew 109.0 ps
2026-12-26 14:20,lra_unit,final,0.0236,0.000,0.0165,0,0,135112.0,,spare gates off both trees; final pass on the final wires; flat skew 102.4 ps; S3 +23.6 ps; 5243 hold buffers
2026-12-26 14:35,lra_unit,final,-0.0156,-1.467,0.0046,0,0,135112.0,,trunk lead 34 ps and stream offset 48 ps; flat skew 77.3 ps; S3 -15.6 ps
2026-12-26 14:55,lra_unit,route,,,,,3,135112.0,,stream offset 28 ps and the reset's minimum delay with -ignore_clock_latency; three shorts at (245 61) um left by detailed routing (also with -spread_off_track); not kept
2026-12-26 15:15,lra_unit,final,0.0130,0.000,-0.0128,0,0,135112.0,,offset 48 ps with the tune's hold aim at -14 ps and a second tune on the final wires; flat skew 77.3 ps; S3 +13.0 ps; equiv found u_drain.data[9] changed by the scan order's chain end
2026-12-26 15:40,lra_unit,final,0.0151,0.000,-0.0213,0,0,135112.0,,chain end moved only at a repeater of its own (1752f06); flat skew 70.3 ps; S3 +15.1 ps; 4894 hold buffers; flow hold negative only at the stream outputs by their offset
2026-12-26 17:32,lra_tile,signoff,0.0597,0.000,0.0136,0,0,6739.0,67.2,make signoff --record on a clean clone of 1752f06: lra_tile SIGNOFF OPEN (27 passed; constrained open on the tool row for the spare flops)
2026-12-26 17:32,lra_unit,signoff,0.0558,0.000,0.0098,0,0,135112.0,55.9,make signoff --record on a clean clone of 1752f06: lra_unit 28 passed; constrained open; levels FAIL on the tile's --release report run beside it (OPEN with the tile's own report); worst removal +24.5 ps at FF
2026-12-26 16:40,lra_tile,release,0.0597,0.000,0.0136,0,0,6739.0,67.2,signoff run --release on the clean build of 1752f06: lra_tile SIGNOFF FAIL (28 passed; constrained failed on the tool row); the top's --release run was stopped unfinished
2026-12-26 19:00,lra_tile,final,0.0483,0.000,0.0155,0,0,6739.0,,closure: spare gate enable on test_mode; release 1.5 flow otherwise; 2332 hold buffers; sign-off timing group constrained 19 of 19
2026-12-26 19:20,lra_tile,final,0.0474,0.000,0.0121,0,0,6739.0,,closure T6: word branches delayed by a delay cell; later hold rounds at 10 ps on misses only; 1295 hold buffers
2026-12-26 19:30,lra_unit,final,0.0030,0.000,0.0111,0,0,135112.0,,closure c1: views' insertion, lead 59.8 ps; flat hold -12.9 ps; S3 +5.8 ps; flat skew 102.1 ps from the tile's delay cells
2026-12-26 19:33,lra_tile,final,0.0599,0.000,0.0128,0,0,6739.0,,closure: word gates sized down instead of delay cells; 1305 hold buffers
2026-12-26 19:41,lra_unit,final,0.0153,0.000,0.0115,0,0,135112.0,,closure c2: stream tune against flat reference; flat hold -8.5 ps on the reset paths; S3 +15.3 ps; skew 78.7 ps
2026-12-26 20:00,lra_unit,final,0.0052,0.000,-0.0326,0,0,135112.0,,closure c3: port buffer trim and reset pads; flow hold negative only on the reset path's offset; flat hold -1.4 ps; S3 +10.1 ps
2026-12-26 20:11,lra_unit,final,0.0055,0.000,0.0115,0,0,135112.0,,closure c4 (b8a6982): flat hold +3.2 ps func and +3.5 ps shift; S3 +11.2 ps; skew 78.7 ps; 2874 hold buffers
2026-12-26 20:30,lra_unit,final,0.0092,0.000,0.0114,0,0,135112.0,,closure c5: SRAM clock buffers sized and moved up; 2226 hold buffers; flat hold -0.6/-2.0 ps; S3 +9.2 ps; dropped
2026-12-26 20:44,lra_unit,final,0.0085,0.000,0.0109,0,0,135112.0,,closure c6: SRAM clock buffers sized only; 2886 hold buffers; dropped
2026-12-26 21:03,lra_tile,signoff,0.0702,0.000,0.0118,0,0,6739.0,65.3,make signoff --record on a clean clone of b8a6982: lra_tile SIGNOFF PASS (28 passed); 1305 hold buffers; 23847 placed cells
2026-12-26 22:29,lra_unit,signoff,0.0917,0.000,0.0088,0,0,135112.0,55.8,make signoff --record on a clean clone of b8a6982: lra_unit SIGNOFF PASS (30 passed); removal +16.3 ps FF and +21.0 ps TT; flat hold +3.2/+3.5 ps; S3 +11.2 ps; flat skew 78.7 ps; 232275 flat placed cells
2026-12-26 21:21,lra_tile,release,0.0702,0.000,0.0118,0,0,6739.0,65.3,signoff run --release on the clean build of b8a6982: lra_tile SIGNOFF PASS (29 passed; record 14 of 14)
2026-12-27 00:03,lra_unit,release,0.0917,0.000,0.0088,0,0,135112.0,55.8,signoff run --release on the clean build of b8a6982: lra_unit SIGNOFF PASS (31 passed; record 20 of 20)
2026-12-27 06:30,lra_unit,final,0.0068,0.000,0.0102,0,0,135800.5,55.5,release 1.6 layout a (9107ab6) on the development build: flow final report; 4381 hold buffers; flat hold +1.1/+1.2 ps; S3 +14.6 ps; flat skew 86.1 ps
2026-12-27 08:32,lra_unit,signoff,0.0956,0.000,0.0031,0,0,135800.5,55.5,make signoff --record on a clean clone of 9107ab6: lra_unit SIGNOFF FAIL (29 passed; goals: die_area_um2 137640 over 137360); lra_tile SIGNOFF PASS (28 passed)
2026-12-27 08:45,lra_unit,final,0.0068,0.000,0.0114,0,0,135112.0,55.8,release 1.6 layout b (2a781f3, core of RTL freeze) on the development build: flow final report; 2944 hold buffers; flat hold +1.8/+2.2 ps; S3 +9.9 ps; flat skew 72.4 ps
2026-12-27 10:03,lra_unit,signoff,0.0876,0.000,0.0086,0,0,135112.0,55.8,make signoff --record on a clean clone of 2a781f3: lra_unit SIGNOFF FAIL (29 passed; electrical: slew 335.8 ps at load_slew167032/A over 320); lra_tile SIGNOFF PASS (28 passed) and --release PASS (29 passed)
2026-12-27 10:16,lra_unit,final,0.0068,0.000,0.0114,0,0,135112.0,55.8,release 1.6 layout c (2fcff04, slew mend: 1 buffer) on the development build: flow final report; final electrical report empty; flat hold +1.7/+2.7 ps; S3 +9.9 ps; flat skew 73.4 ps
2026-12-27 10:26,lra_tile,signoff,0.0702,0.000,0.0118,0,0,6739.0,65.3,release build of a7a2b2a: lra_tile SIGNOFF PASS (28 passed); layout byte-identical to release 1.5's
2026-12-27 10:51,lra_tile,release,0.0702,0.000,0.0118,0,0,6739.0,65.3,signoff run --release on the release build of a7a2b2a: lra_tile SIGNOFF PASS (29 passed; record 14 of 14)
2026-12-27 11:25,lra_unit,release,0.0875,0.000,0.0086,0,0,135112.0,55.8,signoff run --release on the release build of a7a2b2a (beside its --record run): lra_unit SIGNOFF PASS (31 passed; record 20 of 20)
2026-12-27 11:27,lra_unit,signoff,0.0875,0.000,0.0086,0,0,135112.0,55.8,release build of a7a2b2a: lra_unit SIGNOFF PASS (30 passed); products_per_lane_cycle 8; 2944 hold buffers; 230272 flat placed cells; S3 +9.9 ps (plan 10)
