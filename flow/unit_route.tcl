source flow/unit_settings.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# setup at SS and hold at FF, as in the clock tree stage
define_corners {*}$timing_corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $timing_corners {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# repair on the global routes, which are then mended where cells moved
# The electrical repair is left to the earlier stages. Here it buffered some
# 40,000 nets against crosstalk on the wires over the tiles, which no limit
# asks for, and the die overflowed. Setup repair keeps every cell in its row
# (a fixed sequence of moves), because with cell moves it undid itself on the
# long adapter bus to the far tiles and left -84 ps.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence $route_setup_moves
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer

# The extracted wires differ from the global routes on the long nets from
# the tiles to the result bank, so setup and hold are repaired once more on
# the routed layout. The new cells are routed around the standing wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
foreach corner $timing_corners {
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin -sequence $route_setup_moves
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer

# The technology LEF of the kit has no antenna rules and the library no
# diode, so there is nothing to repair and the check must find nothing.
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

write_db $build/route.odb
write_def $build/route.def
