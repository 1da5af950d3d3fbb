set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
source flow/hook.tcl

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
if {[llength $signal_wire_layers] > 0} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

proc report_slack {} {
  foreach corner $::timing_corners {
    puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
      [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

# Violations that the router leaves are mended by routing their nets again
# with the others standing: their wires go, and the global routes and the
# detailed router take them up once more.
proc route_details {} {
  detailed_route -output_drc $::build/reports/route_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
    -top_routing_layer $::top_routing_layer {*}$::detailed_route_options
  for {set round 1} {$round <= $::route_mend_rounds} {incr round} {
    set channel [open $::build/reports/route_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $channel]]]
    close $channel
    if {[llength $names] == 0} {
      return
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route mend $round: [llength $names] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/route_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
      -top_routing_layer $::top_routing_layer {*}$::detailed_route_options
  }
}

# Options of the hold repair on the global routes and the extracted wires,
# from the tool's hook, so that these rounds mend only the ends below the
# margin and leave the ends that the clock tree stage already holds.
set hold_repair_options {}
hook hold_repair

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack

# repair on the global routes, which are then mended where cells moved
global_route -start_incremental
hook before_repair
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_options
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_slack

route_details

# The extracted wires differ from the global routes, so the layout is
# repaired once more. The new cells are routed around the standing wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/route.spef
}
report_slack
global_route -start_incremental
routed_changes
if {$routed_repair_design} {
  repair_design -slew_margin $routed_slew_margin
}
if {$routed_setup_repair} {
  repair_timing -setup -setup_margin $routed_setup_margin {*}$route_setup_options
}
repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
route_details

# Clock pins and branches that a level balances on extracted wires are
# measured once more on the final wires, since the changed nets of the pass
# above were only estimated.
if {[final_clock_changes check]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  foreach corner $timing_corners {
    read_spef -corner $corner $build/route.spef
  }
  global_route -start_incremental
  final_clock_changes apply
  detailed_placement
  check_placement
  global_route -end_incremental
  route_details
}

# Slew over the limit that the last routes leave is mended on their
# extracted wires: repair_design sizes or buffers the drivers, and the
# changed nets are routed again.
for {set round 1} {$round <= $slew_mend_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  foreach corner $timing_corners {
    read_spef -corner $corner $build/route.spef
  }
  set violations [sta::max_slew_violation_count]
  puts "slew mend $round: $violations pins over the slew limit"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $routed_slew_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  route_details
}

# The technology LEF of the kit has no antenna rules and the library no
# diode, so there is nothing to repair and the check must find nothing.
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

write_db $build/route.odb
write_def $build/route.def
