set period 1111
create_clock -name core_clk -period $period [get_ports core_clk]

# functional mode: scan and the clock-gate test enables are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source sdc/lra_tile_common.sdc
