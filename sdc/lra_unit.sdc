source sdc/lra_unit_func.sdc

# the flow leaves scan_en and test_mode free, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode carry core_clk's delay, and the ring domain is timed for them in shift mode only
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# scan_en and test_mode are held at 0 in func and timed at 10 ns in shift, so
# the flow repairs only their hold and leaves their setup to the shift mode
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Flat timing counts the ports from the mean arrival over every register of
# the unit, tiles included, which the release 1.1 layout put 26 ps after the
# top's own mean at SS and 19 ps after it at FF, and the first release 1.5
# layout 48 ps after it at FF. Once the tree stands, the flow times every
# core input 30 ps later than sign-off for setup (the SS difference and 4 ps
# for a new tree), and holds the stream outputs 48 ps and the scan outputs
# 20 ps longer. The inputs keep sign-off's hold from the top's mean, which is
# the earlier reference, and core_rst_n keeps it too, so that repair sees the
# reset synchronizers as sign-off does.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}$core -max 530 $fill_inputs
  set_input_delay {*}$core -max 585 [get_ports res_ready]
  set_input_delay {*}$core -max 330 [get_ports core_rst_n]
}
set_output_delay {*}$core -min -48 -add_delay [get_ports {res_valid res_last res_data[*] fill_ready}]
set_output_delay {*}$core -min -20 -add_delay $core_scan_outputs

# The reset gates fill_ready and res_valid combinationally. Flat timing
# references that port-to-port path to one clock pin at both ends, with the
# pin's early arrival at the input and its late arrival at the output, so at
# FF the path needs the hold uncertainty plus that pin's early-to-late
# spread. The flow's timer counts the reference pin's arrival into the
# input's external delay even under set_min_delay -ignore_clock_latency, so
# that form held nothing on the first closure layout (slack +141.6 ps by the
# flow, -8.5 ps in flat timing); the route stage pads the path to the
# requirement by measurement instead (pad_handshake_resets). The minimum
# delay below takes the stream outputs' 48 ps offset off this path in the
# flow, where it asked some 80 ps of delay and the repair's buffers took the
# path's setup at SS to 5 ps; with the reference's arrival counted in, it
# holds nothing itself.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_min_delay 0 -from [get_ports core_rst_n] -to [get_ports {res_valid fill_ready}]
}

# Design review S3 counts the stream outputs from the edge at the core_clk
# port, which is tighter than the budget from the mean register arrival. The
# flow also times them against an ideal clock at the port. Before the tree the
# launch is ideal too, so the outputs then carry the 340 ps that the tree
# gives the top's registers. The reset port gates both handshakes and has its
# budget from the mean arrival, so it is left out of this check.
create_clock -name stream_port_clk -period 1111
set_clock_uncertainty -setup 35 -from [get_clocks core_clk] -to [get_clocks stream_port_clk]
set stream_latency [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 0 : 340}]
# The flow leaves the stream output cells alone after the tree, so these
# budgets are the design review's own and the flow reports S3 as it is.
set_output_delay -clock stream_port_clk -max [expr {555 + $stream_latency}] -add_delay [get_ports {res_valid res_last res_data[*]}]
set_output_delay -clock stream_port_clk -max [expr {500 + $stream_latency}] -add_delay [get_ports fill_ready]
set_false_path -from [get_ports core_rst_n] -to [get_clocks stream_port_clk]
