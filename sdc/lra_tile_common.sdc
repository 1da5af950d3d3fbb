set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# every tile port is registered inside the tile, so the top takes 60% of the
# period on each side and the tile keeps the other 40%
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# Input hold follows the top's earliest launch at the tile pins, in flat
# timing of the routed top at FF, less 10 ps for the early to late spread of
# the top's clock at the tile's clock pin. The activation data and scale
# arrive 9.7 ps after the mean register clock, so they keep 0.
set_input_delay {*}$outside -min 1 [get_ports {act_valid act_en act_token[*] act_first act_last act_swap}]
set_input_delay {*}$outside -min 17 [get_ports {wgt_data[*] wgt_scale[*]}]
set_input_delay {*}$outside -min 9 [get_ports wgt_valid]
set_input_delay {*}$outside -min 53 [get_ports {adp_data[*] adp_scale[*] adp_op[*]}]
set_input_delay {*}$outside -min 4 [get_ports {adp_valid adp_sel}]
set_input_delay {*}$outside -min 67 [get_ports {cfg_single cfg_adapter cfg_lsb_exp[*]}]
set_input_delay {*}$outside -min 120 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 126 [get_ports core_rst_n]
set_input_delay {*}$outside -min 36 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
