proc picoseconds {time} {
  format %.2f [sta::time_sta_ui $time]
}

# every pin of a path with its instance, cell, net and arrival
proc path_points {path_end} {
  set points {}
  foreach point [$path_end points] {
    set pin [$point pin]
    if {[get_property $pin is_port]} {
      set instance ""
      set cell port
    } else {
      set instance [get_full_name [$pin instance]]
      set cell [get_property [get_cells $instance] ref_name]
    }
    lappend points [list [get_full_name $pin] $instance $cell \
      [get_full_name [get_nets -quiet -of_objects $pin]] [picoseconds [$point arrival]]]
  }
  return $points
}

proc clock_pin {instance} {
  get_pins -quiet -of_objects [get_cells $instance] -filter "is_register_clock == 1"
}

proc worst_by_slack {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# The ports of each group in turn, each named once with its group. A pattern
# that matches no port of that direction is reported as missing.
proc stream_ports {groups direction} {
  set names {}
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      set ports [get_ports -quiet $pattern -filter "direction == $direction"]
      if {[llength $ports] == 0} {
        puts [list result missing $pattern late "no $direction port"]
      }
      foreach port $ports {
        set name [get_full_name $port]
        if {$name ni $names} {
          lappend names $name
          puts [list result group $name $direction $label]
        }
      }
    }
  }
  return $names
}

proc far_end {path_end side} {
  set pin [$path_end $side]
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

# Outputs at the slow corner. The launch is the register path with the
# latest arrival, as design review S3 counts it, so paths from input ports
# such as the reset through the handshake gates are listed apart.
if {"outputs_late" in $checks} {
  puts [list result period [get_property [get_clocks $clock_name] period]]
  foreach name [stream_ports $outputs output] {
    set port [get_ports $name]
    set registers {}
    set ports {}
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[get_property $pin is_port]} {
        lappend ports [get_full_name $pin]
      } else {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      puts [list result missing $name late "no register reaches it"]
      continue
    }
    set count [expr {4 * [llength $registers] + 4}]
    set latest ""
    foreach path_end [find_timing_paths -from $registers -to $port -path_delay max \
                        -group_path_count $count -endpoint_path_count $count] {
      if {$latest eq "" || [$path_end data_arrival_time] > [$latest data_arrival_time]} {
        set latest $path_end
      }
    }
    if {$latest eq ""} {
      puts [list result missing $name late "no timed path from a register"]
      continue
    }
    set register [far_end $latest startpoint]
    set clock [clock_pin $register]
    set others [lsearch -all -inline -not -exact \
      [lmap pin $registers {get_full_name [$pin instance]}] $register]
    set port_arrivals {}
    foreach start $ports {
      set arrivals [lmap path_end [find_timing_paths -from [get_ports $start] -to $port -path_delay max \
                                     -group_path_count 4] {$path_end data_arrival_time}]
      if {[llength $arrivals] > 0} {
        lappend port_arrivals $start [picoseconds [tcl::mathfunc::max {*}$arrivals]]
      }
    }
    set worst [worst_by_slack [find_timing_paths -to $port -path_delay max -group_path_count 4]]
    set row [dict create register $register cell [get_property [get_cells $register] ref_name] \
      clock_pin [get_full_name $clock] clock [format %.2f [get_property $clock arrival_max_rise]] \
      arrival [picoseconds [$latest data_arrival_time]] path_slack [picoseconds [$latest slack]] \
      slack [picoseconds [$worst slack]] slack_end [far_end $worst startpoint] \
      other_registers $others port_arrivals $port_arrivals]
    puts [list result output $name late $row]
    puts [list result path $name late [path_points $latest]]
  }
}

# outputs at the fast corner, from the register found at the slow one
if {"outputs_early" in $checks} {
  dict for {name register} $launch {
    set port [get_ports $name]
    set clock [clock_pin $register]
    set earliest ""
    foreach path_end [find_timing_paths -from $clock -to $port -path_delay min \
                        -group_path_count 8 -endpoint_path_count 8] {
      if {$earliest eq "" || [$path_end data_arrival_time] < [$earliest data_arrival_time]} {
        set earliest $path_end
      }
    }
    if {$earliest eq ""} {
      puts [list result missing $name early "no hold path from $register"]
      continue
    }
    set worst [worst_by_slack [find_timing_paths -to $port -path_delay min -group_path_count 4]]
    set row [dict create register $register clock [format %.2f [get_property $clock arrival_min_rise]] \
      arrival [picoseconds [$earliest data_arrival_time]] path_slack [picoseconds [$earliest slack]] \
      slack [picoseconds [$worst slack]] slack_end [far_end $worst startpoint]]
    puts [list result output $name early $row]
    puts [list result path $name early [path_points $earliest]]
  }
}

# Inputs at the slow corner. The capture is the worst setup or recovery path
# into a register of the port's own clock. Ends at ports and under path
# delay exceptions still count for the port's flat slack.
if {"inputs_late" in $checks} {
  foreach name [stream_ports $inputs input] {
    set port [get_ports $name]
    set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
    set captures {}
    foreach path_end $path_ends {
      if {[$path_end is_path_delay] || [get_property [$path_end endpoint] is_port]} {
        continue
      }
      if {![catch {get_name [$path_end target_clk]} capture_clock] && $capture_clock eq $clock_name} {
        lappend captures $path_end
      }
    }
    set capture [worst_by_slack $captures]
    if {$capture eq ""} {
      puts [list result missing $name late "reaches no register of $clock_name"]
      continue
    }
    set worst [worst_by_slack $path_ends]
    set register [far_end $capture endpoint]
    set clock [clock_pin $register]
    set points [path_points $capture]
    set row [dict create register $register cell [get_property [get_cells $register] ref_name] \
      endpoint [get_full_name [$capture endpoint]] clock_pin [get_full_name $clock] \
      clock [format %.2f [get_property $clock arrival_max_rise]] \
      path_clock [picoseconds [$capture target_clk_delay]] port_arrival [lindex $points 0 4] \
      arrival [picoseconds [$capture data_arrival_time]] path_slack [picoseconds [$capture slack]] \
      slack [picoseconds [$worst slack]] slack_end [far_end $worst endpoint] \
      ends [llength [get_fanout -from $port -endpoints_only]]]
    puts [list result input $name late $row]
    puts [list result path $name late $points]
  }
}

# inputs at the fast corner, into the register found at the slow one
if {"inputs_early" in $checks} {
  dict for {name endpoint} $capture_pins {
    set port [get_ports $name]
    set earliest ""
    foreach path_end [find_timing_paths -from $port -to [get_pins $endpoint] -path_delay min \
                        -group_path_count 8 -endpoint_path_count 8] {
      if {$earliest eq "" || [$path_end data_arrival_time] < [$earliest data_arrival_time]} {
        set earliest $path_end
      }
    }
    if {$earliest eq ""} {
      puts [list result missing $name early "no hold path to $endpoint"]
      continue
    }
    set worst [worst_by_slack [find_timing_paths -from $port -path_delay min -group_path_count 200 \
                                 -endpoint_path_count 1]]
    set register [far_end $earliest endpoint]
    set clock [clock_pin $register]
    set points [path_points $earliest]
    set row [dict create register $register clock [format %.2f [get_property $clock arrival_min_rise]] \
      path_clock [picoseconds [$earliest target_clk_delay]] port_arrival [lindex $points 0 4] \
      arrival [picoseconds [$earliest data_arrival_time]] path_slack [picoseconds [$earliest slack]] \
      slack [picoseconds [$worst slack]] slack_end [far_end $worst endpoint]]
    puts [list result input $name early $row]
    puts [list result path $name early $points]
  }
}

# Routed length of each net by layer, from the centre lines of its wire
# paths. Vias add no length, and neither do patches and end extensions,
# which the database's own wire length counts. Names are matched without
# the escapes that the database keeps on brackets.
if {"wires" in $checks} {
  read_db $database
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set by_name [dict create]
  foreach net [$block getNets] {
    dict set by_name [string map {\\ ""} [$net getName]] $net
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach name $nets {
    if {![dict exists $by_name $name]} {
      puts [list result missing $name wire "not in the routed database"]
      continue
    }
    set wire [[dict get $by_name $name] getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      puts [list result missing $name wire "no routed wire"]
      continue
    }
    set layers [dict create]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      set x [[$path cget -point] getX]
      set y [[$path cget -point] getY]
      while {[$iterator getNextShape $shape]} {
        set next_x [[$shape cget -point] getX]
        set next_y [[$shape cget -point] getY]
        if {![[$shape cget -shape] isVia]} {
          dict incr layers [[$shape cget -layer] getName] [expr {abs($next_x - $x) + abs($next_y - $y)}]
        }
        set x $next_x
        set y $next_y
      }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $layers]]
    set lengths [dict map {layer length} $layers {format %.3f [expr {double($length) / $micron}]}]
    puts [list result wire $name [format %.3f [expr {double($total) / $micron}]] $lengths]
  }
}

puts "result end"
