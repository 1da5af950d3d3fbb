set stream_outputs {res_valid res_last res_data[*] fill_ready}

# clock pins of the registers that launch the stream outputs
proc stream_clock_pins {} {
  lmap pin [get_fanin -to [get_ports $::stream_outputs] -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set pin
  }
}

# repair buffers that a bypass left without a load
proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    puts "stream outputs: [$buffer getName] left without a load, removed"
    odb::dbInst_destroy $buffer
  }
}

# Each stream output leaves its register through one gate (the inverter, or
# the reset gate of a handshake) and one port buffer, of fixed sizes and
# beside the pin, so that every output has about the same delay. Repair then
# leaves these cells and nets alone, since the registers' branch gives the
# outputs their hold at FF, and a delay cell there costs about twice its FF
# delay of the design review S3 budget at SS.
proc fix_stream_outputs {block} {
  set fixed 0
  foreach port [get_ports $::stream_outputs] {
    set port_net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set buffer [[$port_net getFirstOutput] getInst]
    set gate [[[$buffer findITerm A] getNet] getFirstOutput]
    set gate [$gate getInst]
    set register ""
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      # through repair buffers, which then leave the output path
      set net [$input getNet]
      for {set depth 0} {$depth < 4 && [$net getFirstOutput] ne "NULL"} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] isSequential]} {
          set register $driver
          set register_net $net
          if {$net ne [$input getNet]} {
            set bypassed [$input getNet]
            $input disconnect
            $input connect $net
            puts "stream output [get_full_name $port]: [$gate getName] moved onto [$net getName]"
            remove_unloaded $bypassed
          }
          break
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$register eq ""} {
      error "[get_full_name $port]: no register two cells from the pin"
    }
    # A gate that also drives the core's logic is copied for the port alone,
    # since those loads and their wire slowed res_last by some 8 ps at SS.
    set gate_net [[$buffer findITerm A] getNet]
    set others 0
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        incr others
      }
    }
    if {$others > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_port]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block [$gate getName]_port_net]
      [$copy findITerm [[[$gate getFirstOutput] getMTerm] getName]] connect $copy_net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $copy_net
      $copy setLocation {*}[$gate getLocation]
      $copy setPlacementStatus PLACED
      puts "stream output [get_full_name $port]: [$gate getName] copied for the port, $others other loads stay"
      set gate $copy
    }
    replace_cell [$buffer getName] $::stream_port_buffer
    set gate_cell [dict get $::stream_gates [regsub {x[0-9p]+.*$} [[$gate getMaster] getName] ""]]
    replace_cell [$gate getName] $gate_cell

    # the register beside its gate, where placement left it further away
    lassign [$register getLocation] register_x register_y
    lassign [$gate getLocation] gate_x gate_y
    if {abs($register_x - $gate_x) + abs($register_y - $gate_y) > [ord::microns_to_dbu $::stream_register_distance]} {
      $register setLocation $gate_x $gate_y
      puts "stream output [get_full_name $port]: [$register getName] moved beside [$gate getName]"
    }

    foreach inst [list $buffer $gate] {
      $inst setDoNotTouch 1
    }
    foreach net [list $port_net [[$buffer findITerm A] getNet] $register_net] {
      $net setDoNotTouch 1
    }
    incr fixed
  }
  puts "stream outputs: $fixed fixed"
}

proc port_slack {from ports kind scene} {
  set worst 1e9
  foreach path [find_timing_paths -from $from -to $ports -path_delay $kind -scenes $scene \
                  -group_path_count [llength $ports] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc stream_figures {pins ports} {
  list [port_slack $pins $ports min FF] [port_slack $pins $ports max SS]
}

# the delay cells at the head of the branch, from the root's side
proc stream_delays {block} {
  set cells {}
  set net [[[$block findInst stream_clock_1] findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match stream_clock_delay* [$driver getName]]} {
      break
    }
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc add_stream_delay {block} {
  set head [$block findInst stream_clock_1]
  lassign [$head getLocation] x y
  insert_buffer -buffer_cell $::trunk_delay_cell -load_pins [get_pins [$head getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name stream_clock_delay
}

# the last delay cell goes, and the branch head takes its input net
proc remove_stream_delay {block} {
  set cell [lindex [stream_delays $block] end]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set head [[$block findInst stream_clock_1] findITerm A]
  $head disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $head connect $input
}

# the branch head with this many delay cells, the last of them of this cell
proc set_stream_delays {block count last_cell} {
  while {[llength [stream_delays $block]] < $count} {
    add_stream_delay $block
  }
  while {[llength [stream_delays $block]] > $count} {
    remove_stream_delay $block
  }
  set cells [stream_delays $block]
  foreach cell $cells {
    set master [expr {$cell eq [lindex $cells end] ? $last_cell : $::trunk_delay_cell}]
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [$cell getName] $master
    }
  }
}

# Every count near the present one is tried with each of the last cells,
# whose delays fill the steps between counts. A step moves hold at FF and
# S3 at SS against each other about 1 to 2, and the one is kept that leaves
# the smaller of the two figures the most over its aim.
proc tune_stream_delays {block pins ports} {
  set start [llength [stream_delays $block]]
  set best {}
  for {set count [expr {max(0, $start - 2)}]} {$count <= $start + 2} {incr count} {
    foreach cell $::stream_delay_last_cells {
      set_stream_delays $block $count $cell
      lassign [stream_figures $pins $ports] hold s3
      set score [expr {min($hold - $::stream_hold_aim, $s3 - $::stream_s3_aim)}]
      puts [format "stream tune: %d delay cells, last %s, outputs hold %.1f ps at FF, setup %.1f ps at SS" \
        $count $cell $hold $s3]
      if {$best eq "" || $score > [lindex $best 2]} {
        set best [list $count $cell $score]
      }
      if {$count == 0} {
        break
      }
    }
  }
  set_stream_delays $block {*}[lrange $best 0 1]
  return [lrange $best 0 1]
}

# A stream register's output net is dont_touch, so a scan hop from it to a
# register clocked later at SS could not be padded for hold. Such a scan load
# moves behind a buffer of its own, whose net repair can pad.
proc split_stream_scan_loads {block} {
  set registers [dict create]
  foreach pin [stream_clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set split 0
  foreach name [dict keys $registers] {
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI" || [dict exists $registers [$load getName]]} {
        continue
      }
      lassign [$load getLocation] x y
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $::stream_scan_buffer -load_pins [get_pins [$load getName]/SI] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name stream_scan -net_name stream_scan_net
      $net setDoNotTouch 1
      incr split
    }
  }
  puts "stream outputs: $split scan hops to other registers behind buffers of their own"
}
