set stream_outputs {res_valid res_last res_data[*] fill_ready}
# the scene whose hold the stream figures read: FF in the two-corner sessions
set stream_scene FF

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

# Synthesis may write a handshake's reset gate as AND2(reset, INV(register)),
# with the inverter between the register and the gate. It is rewritten as
# NOR2(register, INV(reset)), so that the register drives the gate itself.
proc reset_gate_to_nor {block gate} {
  set register_input ""
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} {
      set source [[[$driver findITerm A] getNet] getFirstOutput]
      if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
        set register_input $input
        set inverter $driver
      }
    }
  }
  if {$register_input eq ""} {
    error "[$gate getName]: no inverted register at an input of the reset gate"
  }
  set reset_input ""
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && $input ne $register_input} {
      set reset_input $input
    }
  }
  if {$reset_input eq ""} {
    error "[$gate getName]: no reset input"
  }
  set name [$gate getName]
  lassign [$gate getLocation] x y
  set output_net [[$gate getFirstOutput] getNet]
  set register_net [[$inverter findITerm A] getNet]
  set reset_net [$reset_input getNet]
  set inverted_net [odb::dbNet_create $block ${name}_reset_n]
  set reset_inverter [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::stream_gates INV]] ${name}_reset_inverter]
  [$reset_inverter findITerm A] connect $reset_net
  [$reset_inverter findITerm Y] connect $inverted_net
  $reset_inverter setLocation $x $y
  $reset_inverter setPlacementStatus PLACED
  set nor [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::stream_gates NOR2]] ${name}_nor]
  [$nor findITerm A] connect $register_net
  [$nor findITerm B] connect $inverted_net
  odb::dbInst_destroy $gate
  [$nor findITerm Y] connect $output_net
  $nor setLocation $x $y
  $nor setPlacementStatus PLACED
  set inverter_loads 0
  foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr inverter_loads
    }
  }
  if {$inverter_loads == 0} {
    set inverter_net [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $inverter_net
  }
  puts "stream output: $name AND2 of an inverted register rewritten as [$nor getName] with [$reset_inverter getName]"
  return $nor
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
    if {[string match AND2* [[$gate getMaster] getName]]} {
      set gate [reset_gate_to_nor $block $gate]
    }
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

# Flat timing's reference at a scene: the late clock arrival averaged over
# every register of the unit, each tile's registers at the tile's clock pin
# plus the tile's insertion at that corner from its views, the top's own
# registers (not the SRAMs, gates or spare flops) at their clock pins, and
# the lag that flat timing showed beyond this mean (flat_reference_lag).
proc clock_arrivals {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "flat reference: no rising arrival of core_clk at [get_full_name $pin] at $scene"
  }
  list $late $early
}

proc tile_insertion_at {corner} {
  set path [regsub {_SS\.insertion$} $::env(TILE_INSERTION) "_${corner}.insertion"]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {# ([0-9]+) register clock pins} $text -> registers]} {
    error "flat reference: no register count in $path"
  }
  lassign [lsearch -all -inline -not -regexp [split $text \n] {^#|^\s*$}] late early
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "flat reference: no late and early insertion in $path"
  }
  list $registers $late $early
}

# the mean late and early arrival, and the counts behind them
proc flat_reference {scene corner} {
  lassign [tile_insertion_at $corner] tile_registers tile_late tile_early
  set late 0.0
  set early 0.0
  set count 0
  set tiles 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lra_tile" *] -filter "lib_pin_name == core_clk"] {
    lassign [clock_arrivals $pin $scene] pin_late pin_early
    set late [expr {$late + $tile_registers * ($pin_late + $tile_late)}]
    set early [expr {$early + $tile_registers * ($pin_early + $tile_early)}]
    incr count $tile_registers
    incr tiles
  }
  set top 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "lra_tile" || [string match fakeram* $master] || [string match ICG* $master] \
      || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    lassign [clock_arrivals $pin $scene] pin_late pin_early
    set late [expr {$late + $pin_late}]
    set early [expr {$early + $pin_early}]
    incr count
    incr top
  }
  if {$tiles == 0 || $top == 0} {
    error "flat reference: $tiles tiles and $top top registers"
  }
  list [expr {$late / $count + $::flat_reference_lag}] [expr {$early / $count + $::flat_reference_lag}] \
    $tiles $tile_registers $tile_late $top
}

# The reset gates res_valid and fill_ready, and flat timing references that
# port-to-port path to one clock pin at both ends, early at the input and
# late at the output, so at FF its own delay from the port must be at least
# that pin's early-to-late spread plus the hold uncertainty. The flow's timer
# counts the reference pin's arrival into the input's external delay even
# with set_min_delay -ignore_clock_latency, so no constraint holds the path:
# delay cells go ahead of each handshake gate's reset input until its delay
# reaches the requirement and the margin, on the extracted wires.
proc reset_path_delay {port} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports core_rst_n] -to $port -path_delay min -scenes $::stream_scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set delay [expr {[get_property $path_end arrival] - [get_property [lindex $points 0] arrival]}]
    if {$worst eq "" || $delay < $worst} {
      set worst $delay
    }
  }
  if {$worst eq ""} {
    error "reset pad: no path from core_rst_n to [get_full_name $port]"
  }
  return $worst
}

proc pad_handshake_resets {block} {
  lassign [flat_reference $::stream_scene FF] late early
  set requirement [expr {$late - $early + $::flat_hold_uncertainty + $::reset_hold_margin}]
  foreach name $::handshake_outputs {
    set port [get_ports $name]
    set port_net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set buffer [[$port_net getFirstOutput] getInst]
    set gate [[[$buffer findITerm A] getNet] getFirstOutput]
    set gate [$gate getInst]
    set reset_pin ""
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      if {![[[[[$input getNet] getFirstOutput] getInst] getMaster] isSequential]} {
        set reset_pin $input
      }
    }
    if {$reset_pin eq ""} {
      error "reset pad: [$gate getName] has no input from the reset"
    }
    set added 0
    while {[set delay [reset_path_delay $port]] < $requirement && $added < $::reset_pad_limit} {
      lassign [$gate getLocation] x y
      set pin [get_pins [$gate getName]/[[$reset_pin getMTerm] getName]]
      $gate setDoNotTouch 0
      insert_buffer -buffer_cell $::reset_pad_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name reset_pad -net_name reset_pad_net
      $gate setDoNotTouch 1
      incr added
    }
    puts [format "reset pad: %s %.1f ps from core_rst_n at FF against %.1f ps (spread %.1f, uncertainty %.1f, margin %.1f), %d delay cells" \
      $name $delay $requirement [expr {$late - $early}] $::flat_hold_uncertainty $::reset_hold_margin $added]
  }
}

# The stream outputs' worst hold at FF against flat timing's reference, and
# their worst setup at SS against the clock port (design review S3).
proc stream_hold_flat {pins ports} {
  set reference [lindex [flat_reference $::stream_scene FF] 0]
  set worst 1e9
  foreach path_end [find_timing_paths -from $pins -to $ports -path_delay min -scenes $::stream_scene \
                      -group_path_count [llength $ports] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end arrival] - $reference - $::flat_hold_uncertainty)}]
  }
  return $worst
}

proc stream_figures {pins ports} {
  list [stream_hold_flat $pins $ports] [port_slack $pins $ports max SS]
}

# After the branch, an output whose hold at FF against flat timing's
# reference is still under the aim takes a slower port buffer, the first in
# the list that brings it to the aim with its own S3 still at its aim, else
# the one that leaves the smaller of its two figures the most over its aim.
# Its gate and buffer stay dont_touch for repair.
proc trim_stream_ports {block pins ports} {
  set trimmed 0
  foreach port $ports {
    set hold [stream_hold_flat $pins $port]
    if {$hold >= $::stream_trim_aim} {
      continue
    }
    set port_net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set buffer [[$port_net getFirstOutput] getInst]
    set first [[$buffer getMaster] getName]
    set best [list $first [expr {min($hold - $::stream_trim_aim, [port_slack $pins $port max SS] - $::stream_s3_aim)}]]
    $buffer setDoNotTouch 0
    foreach cell $::stream_trim_buffers {
      replace_cell [$buffer getName] $cell
      set hold [stream_hold_flat $pins $port]
      set s3 [port_slack $pins $port max SS]
      set score [expr {min($hold - $::stream_trim_aim, $s3 - $::stream_s3_aim)}]
      puts [format "stream trim: %s with %s, hold %.1f ps, setup %.1f ps" [get_full_name $port] $cell $hold $s3]
      if {$score > [lindex $best 1]} {
        set best [list $cell $score]
      }
      if {$score >= 0} {
        break
      }
    }
    replace_cell [$buffer getName] [lindex $best 0]
    $buffer setDoNotTouch 1
    if {[lindex $best 0] ne $first} {
      incr trimmed
    }
    puts [format "stream trim: %s port buffer %s, hold %.1f ps at FF, setup %.1f ps at SS" [get_full_name $port] \
      [lindex $best 0] [stream_hold_flat $pins $port] [port_slack $pins $port max SS]]
  }
  puts "stream trim: $trimmed port buffers changed"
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
# moves behind a buffer of its own, whose net repair can pad. The buffer
# stands beside the register, so that the hop's wire is on its output: at the
# load, a 170 um hop left 25 fF on u_drain.data[91]'s output and took 19 ps
# of design review S3 at SS (first closure layout of release 1.5).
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
      lassign [[$block findInst $name] getLocation] x y
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $::stream_scan_buffer -load_pins [get_pins [$load getName]/SI] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name stream_scan -net_name stream_scan_net
      $net setDoNotTouch 1
      incr split
    }
  }
  puts "stream outputs: $split scan hops to other registers behind buffers of their own"
}
