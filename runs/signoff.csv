name,figure,value
lra_tile,cell_area_um2,4399.72
lra_tile,core_area_um2,6739.02
lra_tile,die_area_um2,7121.02
lra_tile,excepted_endpoints,0
lra_tile,exceptions,4
lra_tile,hold_slack_ns,0.011836
lra_tile,period_ns,1.111
lra_tile,power_mw,6.28949
lra_tile,setup_slack_ns,0.070238
lra_tile,synth_cells,20812
lra_tile,timed_endpoints,29342
lra_tile,wire_length_um,112966
lra_tile_satfinite,cell_area_um2,4415.12
lra_tile_satfinite,core_area_um2,6739.02
lra_tile_satfinite,die_area_um2,7121.02
lra_tile_satfinite,excepted_endpoints,0
lra_tile_satfinite,exceptions,4
lra_tile_satfinite,hold_slack_ns,0.013821
lra_tile_satfinite,period_ns,1.111
lra_tile_satfinite,power_mw,6.18688
lra_tile_satfinite,setup_slack_ns,0.069347
lra_tile_satfinite,synth_cells,20707
lra_tile_satfinite,timed_endpoints,29342
lra_tile_satfinite,wire_length_um,112150
lra_unit,bench_lanes,32
lra_unit,bench_products_per_cycle,256
lra_unit,bench_workload_end_ns,129315
lra_unit,bench_workload_start_ns,19400.5
lra_unit,cell_area_um2,6214.36
lra_unit,core_area_um2,135112
lra_unit,die_area_um2,136950
lra_unit,excepted_endpoints,192
lra_unit,exceptions,13
lra_unit,hold_slack_ns,0.00861
lra_unit,max_delays_ns,1.111
lra_unit,period_ns,1.111
lra_unit,power_mw,126.582
lra_unit,products_per_lane_cycle,8
lra_unit,setup_slack_ns,0.087478
lra_unit,synth_cells,28653
lra_unit,timed_endpoints,42242
lra_unit,wire_length_um,1.21975e+06
lra_unit_satfinite,bench_lanes,32
lra_unit_satfinite,bench_products_per_cycle,256.578
lra_unit_satfinite,bench_workload_end_ns,129330
lra_unit_satfinite,bench_workload_start_ns,19409.4
lra_unit_satfinite,cell_area_um2,6204.29
lra_unit_satfinite,core_area_um2,135112
lra_unit_satfinite,die_area_um2,136950
lra_unit_satfinite,excepted_endpoints,192
lra_unit_satfinite,exceptions,13
lra_unit_satfinite,hold_slack_ns,0.011556
lra_unit_satfinite,max_delays_ns,1.111
lra_unit_satfinite,period_ns,1.111
lra_unit_satfinite,power_mw,125.828
lra_unit_satfinite,products_per_lane_cycle,8.01806
lra_unit_satfinite,setup_slack_ns,0.074091
lra_unit_satfinite,synth_cells,27045
lra_unit_satfinite,timed_endpoints,40144
lra_unit_satfinite,wire_length_um,1.20387e+06
