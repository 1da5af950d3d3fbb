source sdc/lra_unit_func.sdc

# the flow leaves scan_en and test_mode free, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode carry core_clk's delay, and the ring domain is timed for them in shift mode only
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# scan_en and test_mode are held at 0 in func and timed at 10 ns in shift, so
# the flow repairs only their hold and leaves their setup to the shift mode
set_false_path -setup -from [get_ports {scan_en test_mode}]
