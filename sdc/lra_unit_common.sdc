set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ring to core crossings
# the copy request must reach its synchronizer within one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_job.u_request_sync.first_stage*/D]
# ring_clk and core_clk are unrelated, so the request has no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_job.u_request_sync.first_stage*/D]
# the shadows must settle within one core period, well ahead of the synchronized request
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring.shadow_*] -to [get_cells u_job.cfg_*]
# the shadows hold still while the job registers sample them, so they have no hold check
set_false_path -hold -from [get_cells u_ring.shadow_*] -to [get_cells u_job.cfg_*]

# core to ring crossings
set ring_sync_inputs [get_pins {u_ring.u_ack_sync.first_stage*/D u_ring.u_busy_sync.first_stage*/D u_ring.u_bad_kind_sync.first_stage*/D}]
# the acknowledge and status levels must reach their synchronizers within one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_sync_inputs
# ring_clk and core_clk are unrelated, so these levels have no hold check
set_false_path -hold -from [get_clocks core_clk] -to $ring_sync_inputs
set core_reset_view [get_pins u_ring.u_core_reset.*/RESETN]
# the core reset must reach the ring node's reset synchronizer within one core period
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_view
# the core reset is asynchronous to ring_clk there, so it has no removal check
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_view
