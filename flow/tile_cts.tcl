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

# gated branches balanced for hold
# The builder balances each gated branch on its own, so a branch whose
# registers launch data into the registers of another gate can be clocked
# several ps ahead of it, and every such register-to-register path then
# takes a hold buffer. The launch branches are delayed at their gate to the
# capture branches they feed, read on the hold paths within the margin at FF.
proc branch_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set cell [[$driver getInst] getMaster]
    if {[string match ICG* [$cell getName]]} {
      return [string map {\\ ""} [[$driver getInst] getName]]
    }
    if {![regexp {^(BUF|INV)} [$cell getName]]} {
      return free
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc gate_latencies {} {
  set times [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend times [branch_gate $inst] [get_property $pin arrival_min_rise]
  }
  set means [dict create]
  dict for {gate values} $times {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc hold_pairs {margin} {
  set pairs [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[get_property $start is_port] || [get_property $end is_port] || [string match */SI [get_full_name $end]]} {
      continue
    }
    set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {[string match spare_* [$launch getName]] || [[$capture getMaster] isSequential] == 0} {
      continue
    }
    set from [branch_gate $launch]
    set to [branch_gate $capture]
    if {$from ne $to && $from ne "" && $to ne ""} {
      dict incr pairs "$from $to"
    }
  }
  return $pairs
}

proc branch_mean {gate} {
  set times {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match spare_* [$inst getName]] && [branch_gate $inst] eq $gate} {
      lappend times [get_property $pin arrival_min_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A launch gate is taken down in size, which adds a few ps to its branch,
# to the size that brings its branch nearest its capture branch without
# passing it; a delay cell ahead of the gate, which adds a cell's delay and
# some 25 ps at SS, only where the smallest size still leads by more than
# the tolerance.
set block [ord::get_db_block]
for {set round 0} {$round < $branch_balance_rounds} {incr round} {
  set means [gate_latencies]
  set pairs [hold_pairs $hold_margin]
  set captures [dict create]
  set wanted [dict create]
  dict for {pair count} $pairs {
    lassign $pair from to
    puts [format "branch pair %d: %s -> %s, %d hold paths, launch %s, capture %s" $round $from $to $count \
      [expr {[dict exists $means $from] ? [format %.1f [dict get $means $from]] : "-"}] \
      [expr {[dict exists $means $to] ? [format %.1f [dict get $means $to]] : "-"}]]
    if {$count < $branch_balance_paths || ![dict exists $means $from] || ![dict exists $means $to]} {
      continue
    }
    dict incr captures $to $count
    set lead [expr {[dict get $means $to] - [dict get $means $from]}]
    if {$lead > $branch_balance_tolerance && (![dict exists $wanted $from] || $lead > [lindex [dict get $wanted $from] 0])} {
      dict set wanted $from [list $lead $to]
    }
  }
  set moved 0
  dict for {gate entry} $wanted {
    lassign $entry lead capture
    if {$gate eq "free" || [dict exists $captures $gate]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    set first [[$inst getMaster] getName]
    set flavour [regsub {^ICG[^_]*} $first ""]
    set target [dict get $means $capture]
    set best $first
    set best_lead $lead
    foreach size $branch_gate_sizes {
      set cell ICG$size$flavour
      if {$cell eq $first || [[ord::get_db] findMaster $cell] eq "NULL"} {
        continue
      }
      replace_cell $gate $cell
      set now [expr {$target - [branch_mean $gate]}]
      if {$now >= -$branch_balance_tolerance && $now < $best_lead} {
        set best $cell
        set best_lead $now
      }
    }
    replace_cell $gate $best
    set how [expr {$best eq $first ? "kept [string range $first 0 end]" : "$first to $best"}]
    if {$best_lead > $branch_balance_tolerance && $round == 0} {
      set pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"]
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      insert_buffer -buffer_cell $branch_delay_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name branch_delay -net_name branch_delay_net
      set how "$how and a delay cell"
    }
    puts [format "branch balance %d: %s %.1f ps ahead of %s, %s, %.1f ps ahead by the estimate" \
      $round $gate $lead $capture $how $best_lead]
    if {$best ne $first || [string match "*delay cell" $how]} {
      incr moved
    }
  }
  puts "branch balance $round: [dict size $pairs] gate pairs on hold paths within $hold_margin ps, $moved gates changed"
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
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
