source flow/tile_settings.tcl
source flow/hook.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# Repair needs setup at SS and hold at FF in one session, so both corners are
# read here rather than through the one-corner set-up of the other stages.
define_corners {*}$timing_corners
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach corner $timing_corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells

read_db $build/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock gates to the middle of their registers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cell [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
detailed_placement

# tree from the clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
detailed_placement

# port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -scenes $corner
}

# chains again by clock leaf, so that few scan hops cross leaves
source flow/scan_order.tcl
estimate_parasitics -placement

# spares held from here on
source flow/spare_marks.tcl
mark_spares

# setup at SS, then hold at FF with the scan paths, which the free scan_en leaves timed
hook before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $timing_corners {
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_design_area

write_db $build/cts.odb
write_def $build/cts.def
