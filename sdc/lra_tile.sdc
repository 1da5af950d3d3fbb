set period 1111
create_clock -name core_clk -period $period [get_ports core_clk]

source sdc/lra_tile_common.sdc
