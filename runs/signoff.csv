name,figure,value
lra_tile,cell_area_um2,4660.32
lra_tile,core_area_um2,6739.02
lra_tile,die_area_um2,7121.02
lra_tile,excepted_endpoints,0
lra_tile,exceptions,4
lra_tile,hold_slack_ns,0.013558
lra_tile,period_ns,1.111
lra_tile,power_mw,6.554
lra_tile,setup_slack_ns,0.04644
lra_tile,synth_cells,20699
lra_tile,timed_endpoints,29342
lra_tile,wire_length_um,113975
