set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]

# scan shift at 100 MHz with every clock gate held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source sdc/lra_tile_common.sdc
