foreach library $libraries {
  read_liberty $library
}

# the top with every block instance linked to its netlist
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# parasitics, the blocks' at every instance
read_spef $top_spef
set block_instances {}
foreach {block spef} $block_spefs {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $instances] == 0} {
    puts "result error no instance of $block"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend block_instances [get_full_name $instance]
    puts "result instance [get_full_name $instance] $block"
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A driver whose net has no load, or that has no net at all, carries no
# parasitics, so only drivers with loads count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr dangling
  } else {
    incr unannotated
    puts "result unannotated_driver $name"
  }
}
puts "result unannotated $unannotated"
puts "result dangling $dangling"

if {"setup" in $checks} {
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $work/${session}_setup.txt
  puts "result setup_worst_ps [worst_slack -max]"
  puts "result setup_tns_ps [total_negative_slack -max]"
  puts "result setup_violations [sta::endpoint_violation_count max]"
}

if {"hold" in $checks} {
  report_checks -path_delay min -group_path_count 20 -digits 1 > $work/${session}_hold.txt
  puts "result hold_worst_ps [worst_slack -min]"
  puts "result hold_tns_ps [total_negative_slack -min]"
  puts "result hold_violations [sta::endpoint_violation_count min]"
}

# The 5% derates move the early and late clock arrivals apart, so the
# insertion delay is taken midway between them.
proc insertion {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

if {"clocks" in $checks} {
  set sinks [open $work/${session}_sinks.txt w]
  set registers [dict create]
  set groups [dict create]
  set gated_off 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]

    # A register behind a gate that the mode holds shut gets no clock
    # edge. Only those named by the check may be left out.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
      if {![string match $gated_off_pattern [get_full_name $cell]]} {
        puts "result error register $name gets no clock edge"
        exit 1
      }
      puts $sinks [format "%-10s %8s %s" gated_off - $name]
      incr gated_off
      continue
    }
    set time [insertion $pin]
    if {[get_property $cell ref_name] in $macro_cells} {
      set group macro
    } elseif {[regexp {^([^/]+)/} $name -> instance] && $instance in $block_instances} {
      set group $instance
    } else {
      set group top
    }
    puts $sinks [format "%-10s %8.1f %s" $group $time $name]
    dict set registers $name $time
    dict lappend groups $group $time
  }
  close $sinks
  puts "result gated_off $gated_off"
  dict for {group times} $groups {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "result clock_group %s %d %.1f %.1f %.1f" $group [llength $times] \
      [lindex $times 0] $mean [lindex $times end]]
  }

  # Port registers and the output slack counted from the clock port. Only
  # paths from the registers count, not those from the reset port through
  # the handshake gates.
  foreach {label budget ports} $outputs {
    set ports [get_ports $ports]
    set launch {}
    set launch_pins {}
    foreach pin [get_fanin -to $ports -startpoints_only] {
      if {[dict exists $registers [get_full_name $pin]]} {
        lappend launch [dict get $registers [get_full_name $pin]]
        lappend launch_pins $pin
      }
    }
    if {[llength $launch] == 0} {
      puts "result error no register of $clock drives $label"
      exit 1
    }
    set launch [lsort -real $launch]
    set arrival 0.0
    foreach path_end [find_timing_paths -from $launch_pins -to $ports -path_delay max \
                        -group_path_count [llength $ports] -endpoint_path_count 1] {
      set arrival [expr {max($arrival, [sta::time_sta_ui [$path_end data_arrival_time]])}]
    }
    set period [get_property [get_clocks $clock] period]
    set slack [expr {$period - $setup_uncertainty - $budget - $arrival}]
    puts [format "result output %s %d %.1f %.1f %.1f %.1f" $label [llength $launch] \
      [lindex $launch 0] [lindex $launch end] $arrival $slack]
  }
}

# The activity file counts toggles by net, while the timer takes activity
# by pin, so each net's count is given to every leaf pin on it. The loads
# need their own value because the timer otherwise gives every pin in a
# clock network the full clock rate, gated or not. A scope that is a leaf
# cell names its pins instead.
if {"power" in $checks} {
  set channel [open $activity]
  set stack {}
  set leaf_scopes [dict create]
  set duration 0
  set annotated 0
  set missing 0
  set time_unit [sta::time_ui_sta 1.0]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $line -> name high toggles]} {
      set instances [lsearch -all -inline -not -exact $stack ""]
      set path [lrange $instances [llength $scope] end]
      if {[lrange $instances 0 [llength $scope]-1] ne $scope} {
        continue
      }
      set name [regsub -all {\\(.)} $name {\1}]
      set pins {}
      if {[llength $path] > 0 && [dict exists $leaf_scopes [join $path /]]} {
        set pins [get_pins -quiet [join $path /]/$name]
      } elseif {[llength $path] == 0 && [get_ports -quiet $name] ne ""} {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
          set_power_activity -input_ports $port -density [expr {$toggles / ($duration * $scale) * $time_unit}] \
            -duty [expr {double($high) / $duration}]
          incr annotated
          continue
        }
      } else {
        set net [get_nets -quiet [join [concat $path [list $name]] /]]
        if {$net ne ""} {
          foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
              lappend pins $pin
            }
          }
        }
      }
      if {[llength $pins] == 0} {
        if {[incr missing] <= 20} {
          puts "result activity_unmatched [join [concat $path [list $name]] /]"
        }
        continue
      }
      set_power_activity -pins $pins -density [expr {$toggles / ($duration * $scale) * $time_unit}] \
        -duty [expr {double($high) / $duration}]
      incr annotated [llength $pins]
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [regsub -all {\\(.)} $name {\1}]
      set instances [lsearch -all -inline -not -exact $stack ""]
      set path [lrange $instances [llength $scope] end]
      if {[llength $path] > 0 && [lrange $instances 0 [llength $scope]-1] eq $scope} {
        set cell [get_cells -quiet [join $path /]]
        if {$cell ne "" && ![get_property $cell is_hierarchical]} {
          dict set leaf_scopes [join $path /] 1
        }
      }
    } elseif {$line eq "(NET"} {
      lappend stack ""
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)} $line -> number unit]} {
      set scale [expr {$number * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> value]} {
      set duration $value
    }
  }
  close $channel
  puts "result activity_pins $annotated"
  puts "result activity_missing $missing"
  puts "result window_ns [expr {$duration * $scale * 1e9}]"

  # leaf drivers that the file left without activity
  set unset 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_nets -quiet -of_objects $pin] ne "" && [lindex [get_property $pin activity] 2] ne "user"} {
        incr unset
      }
    }
  }
  puts "result activity_unset $unset"

  with_output_to_variable groups {report_power -digits 4}
  puts $groups
  foreach line [split $groups \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      puts "result power $group $internal $switching $leakage $total"
    }
  }
}

# Power by level and group. Each leaf cell is sorted as the group report
# sorts it (macros, then cells whose every output carries a clock, then
# registers), so the sums can be checked against that report.
if {"split" in $checks} {
  set members [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set level top
    if {[regexp {^([^/]+)/} [get_full_name $cell] -> instance] && $instance in $block_instances} {
      set level $instance
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set clocked [lmap pin $outputs {expr {[get_property $pin clocks] ne ""}}]
    if {[get_property $cell ref_name] in $macro_cells} {
      set group Macro
    } elseif {[llength $outputs] > 0 && 0 ni $clocked} {
      set group Clock
    } elseif {[get_property $cell is_sequential]} {
      set group Sequential
    } else {
      set group Combinational
    }
    dict lappend members [list $level $group] $cell
  }
  dict for {key cells} $members {
    with_output_to_variable listing {report_power -instances $cells -digits 6}
    set sums {0.0 0.0 0.0 0.0}
    set count 0
    foreach line [split $listing \n] {
      set words [regexp -inline -all {\S+} $line]
      if {[llength $words] >= 5 && [string is double -strict [lindex $words 0]]} {
        set sums [lmap sum $sums value [lrange $words 0 3] {expr {$sum + $value}}]
        incr count
      }
    }
    if {$count != [llength $cells]} {
      puts "result error the instance report of $key lists $count of [llength $cells] cells"
      exit 1
    }
    puts "result split $key $sums $count"
  }
}

puts "result end"
