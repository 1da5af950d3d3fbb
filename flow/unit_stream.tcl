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
            $input disconnect
            $input connect $net
            puts "stream output [get_full_name $port]: [$gate getName] moved onto [$net getName]"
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
