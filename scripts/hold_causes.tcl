set build $::env(BUILD)
set stage $::env(STAGE)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/hold_causes_$stage.txt"}]
set corner FF

# Hold is read at FF alone, where the repair put its buffers, so that every
# arrival below is that corner's.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}
read_def $build/$stage.def
source $::env(SETTINGS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics: extracted where the stage wrote them, else the placement estimate
set spef ""
foreach name [list $stage.spef ${stage}_$corner.spef] {
  if {[file exists $build/$name]} {
    set spef $build/$name
  }
}
if {$stage in {cts place} || $spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers $signal_wire_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set spef "placement estimate"
} else {
  read_spef $spef
}

# clock structure
proc driver_inst {net} {
  set output [$net getFirstOutput]
  expr {$output eq "NULL" ? "" : [$output getInst]}
}

# the clock gate that a clock net hangs below, or "free" for the port's own tree
proc gate_of {net} {
  if {[info exists ::gate_cache($net)]} {
    return $::gate_cache($net)
  }
  set gate free
  set inst [driver_inst $net]
  if {$inst ne ""} {
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set gate [regsub {\.u_icg$} [$inst getName] ""]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gate [gate_of [$input getNet]]
      }
    }
  }
  set ::gate_cache($net) $gate
  return $gate
}

proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc latency {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise
}

# the sort of one end of a path: {kind name leaf gate latency}
proc pin_end {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin] "" "" ""]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$inst getName]
  set term [[$iterm getMTerm] getName]
  if {[$master getName] eq "lra_tile"} {
    return [list tile "$name/[regsub {\[.*} $term {}]" "" "" ""]
  }
  if {[string match fakeram* [$master getName]]} {
    set clock [$inst findITerm clk]
    return [list sram "[regsub {\.u_mem$} $name {}]/[regsub {_?\[.*|[0-9]+$} $term {}]" \
      [[$clock getNet] getName] "" [latency $clock]]
  }
  if {[string match ICG* [$master getName]]} {
    return [list gate [regsub {\.u_icg$} $name ""] "" "" ""]
  }
  set clock [clock_iterm $inst]
  if {$clock eq ""} {
    return [list other "$name/$term" "" "" ""]
  }
  set net [$clock getNet]
  list register $name [$net getName] [gate_of $net] [latency $clock]
}

proc is_reset {name} {
  regexp {^(core_rst_n|ring_rst_n)$|^u_core_rst_sync\.|^u_ring\.u_(ring|core)_reset\.|_reset_sync} $name
}

# register groups by module, so that the sixteen u-store slices or the two
# fill entries read as one group
proc module_of {name} {
  regsub -all {\[[0-9]+\]|[0-9]+} [join [lrange [split $name .] 0 end-1] .] "*"
}

proc cause {start end end_pin} {
  lassign $start start_kind start_name start_leaf start_gate
  lassign $end end_kind end_name end_leaf end_gate
  set scan [string match */SI [get_full_name $end_pin]]
  if {[is_reset $start_name]} {
    return [list resets "" ""]
  }
  if {$end_kind eq "port"} {
    return [list "output ports" [regsub {\[.*} $end_name ""] ""]
  }
  if {$start_kind eq "port"} {
    return [list "input ports" [regsub {\[.*} $start_name ""] ""]
  }
  if {$end_kind eq "sram"} {
    return [list "into SRAM pins" $end_name ""]
  }
  if {$start_kind eq "sram"} {
    return [list "from SRAM pins" $start_name ""]
  }
  if {$end_kind eq "tile"} {
    return [list "into tile pins" $end_name ""]
  }
  if {$start_kind eq "tile"} {
    return [list [expr {$scan ? "scan hops from a tile" : "from tile pins"}] $start_name ""]
  }
  if {$end_kind eq "gate"} {
    return [list "clock gate enables" $end_name ""]
  }
  if {$start_kind ne "register" || $end_kind ne "register"} {
    return [list other "$start_name -> $end_name" ""]
  }
  set pair "$start_gate -> $end_gate"
  if {$scan} {
    if {$start_leaf eq $end_leaf} {
      return [list "scan hops inside one leaf" $start_gate ""]
    }
    if {$start_gate eq $end_gate} {
      return [list "scan hops across leaves" $start_gate ""]
    }
    return [list "scan hops across gated branches" $pair $pair]
  }
  if {$start_gate eq $end_gate} {
    return [list "data behind one gate" $start_gate ""]
  }
  return [list "data across gates" $pair $pair]
}

# each hold buffer by the worst hold path through it
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
set rows {}
set unread 0
foreach inst $buffers {
  set output [$inst getFirstOutput]
  set ends [find_timing_paths -through [get_pins [$inst getName]/[[$output getMTerm] getName]] \
    -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    incr unread
    lappend rows [list [$inst getName] [[$inst getMaster] getName] unconstrained "" "" "" "" "" ""]
    continue
  }
  set start_pin [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  set start [pin_end $start_pin]
  set end [pin_end $end_pin]
  lassign [cause $start $end $end_pin] class detail pair
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $class $detail \
    [get_full_name $start_pin] [get_full_name $end_pin] [lindex $start 4] [lindex $end 4] \
    [get_property $worst slack]]
}

# leaf latency at every register, by gate and by leaf
set gate_latency [dict create]
set leaf_latency [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set cell [[[$iterm getInst] getMaster] getName]
  if {$cell eq "lra_tile" || [string match fakeram* $cell] || [string match ICG* $cell]} {
    continue
  }
  set value [get_property $pin arrival_min_rise]
  dict lappend gate_latency [gate_of [$iterm getNet]] $value
  dict lappend leaf_latency [[$iterm getNet] getName] $value
}

proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

proc count_by {rows column} {
  set counts [dict create]
  foreach row $rows {
    dict incr counts [lindex $row $column]
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}

# report
set out [open $report w]
puts $out "Hold buffers of [$block getName] at $stage by cause, at $corner with $spef"
puts $out ""
puts $out [format "%-36s %8s %8s %8s" cause buffers BUFx2 BUFx4]
set classes [count_by $rows 2]
foreach {class number} $classes {
  set small 0
  set large 0
  foreach row $rows {
    if {[lindex $row 2] eq $class} {
      if {[string match BUFx2* [lindex $row 1]]} {
        incr small
      } elseif {[string match BUFx4* [lindex $row 1]]} {
        incr large
      }
    }
  }
  puts $out [format "%-36s %8d %8d %8d" $class $number $small $large]
}
puts $out [format "%-36s %8d" all [llength $rows]]

# the largest details of each cause, with launch and capture clock at FF
puts $out ""
puts $out "largest groups of each cause (launch and capture clock arrival at $corner, mean ps)"
foreach {class number} $classes {
  set members [lmap row $rows {expr {[lindex $row 2] eq $class ? $row : [continue]}}]
  set details [count_by $members 3]
  puts $out "  $class"
  set shown 0
  foreach {detail count} $details {
    if {[incr shown] > 12} {
      break
    }
    set launch {}
    set capture {}
    foreach row $members {
      if {[lindex $row 3] eq $detail} {
        if {[lindex $row 6] ne ""} {
          lappend launch [lindex $row 6]
        }
        if {[lindex $row 7] ne ""} {
          lappend capture [lindex $row 7]
        }
      }
    }
    set times ""
    if {[llength $launch] > 0 && [llength $capture] > 0} {
      set times [format "  launch %.1f, capture %.1f" [lindex [spread $launch] 1] [lindex [spread $capture] 1]]
    }
    puts $out [format "    %6d  %s%s" $count [expr {$detail eq "" ? "-" : $detail}] $times]
  }
}

puts $out ""
puts $out "clock arrival at $corner of the registers behind each gate (ps)"
puts $out [format "  %-52s %9s %7s %7s %7s %7s" gate registers leaves earliest mean latest]
dict for {gate values} $gate_latency {
  set leaves 0
  dict for {leaf times} $leaf_latency {
    if {[gate_of [$block findNet $leaf]] eq $gate} {
      incr leaves
    }
  }
  lassign [spread $values] low mean high
  puts $out [format "  %-52s %9d %7d %7.1f %7.1f %7.1f" $gate [llength $values] $leaves \
    $low $mean $high]
}
close $out

# every buffer, one a line, for further sorting
set out [open [file rootname $report].csv w]
puts $out "buffer,cell,cause,detail,startpoint,endpoint,launch_ps,capture_ps,slack_ps"
foreach row $rows {
  lassign $row name cell class detail start end launch capture slack
  set times [lmap value [list $launch $capture $slack] {expr {$value eq "" ? "" : [format %.1f $value]}}]
  puts $out [join [list $name $cell "\"$class\"" "\"$detail\"" $start $end {*}$times] ,]
}
close $out
puts "hold causes: [llength $rows] hold buffers, $unread on no constrained path, report in $report"
