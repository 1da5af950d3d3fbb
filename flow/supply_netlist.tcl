source flow/asap7.tcl
source $::env(SETTINGS)

read_db $::env(BUILD)/final.odb

# the same cells as the flow's netlist, with the supply connections
write_verilog -include_pwr_gnd -remove_cells [concat $tap_cell $fill_cells] $::env(NETLIST)
