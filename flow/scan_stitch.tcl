set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set through [$inst findITerm A]
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a net left with neither sinks nor ports goes, and so does the cell that drove only it
proc remove_if_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_if_dead $input
  }
}

# synchronizer stages by name, without the suffix that synthesis adds
set scan_flops {}
set stages [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set base [regsub {\$.*} [$inst getName] ""]
    if {[regexp {(first|second)_stage$} $base]} {
      dict set stages $base $inst
    }
  }
}

# chain elements by clock domain; a synchronizer's two stages stay one element
# so that no chain ends on, or branches from, the first stage
set elements [dict create]
foreach inst $scan_flops {
  set base [regsub {\$.*} [$inst getName] ""]
  set first [string map {second_stage first_stage} $base]
  set second [string map {first_stage second_stage} $base]
  if {[string match *second_stage $base] && [dict exists $stages $first]} {
    continue
  }
  set members [list $inst]
  if {[string match *first_stage $base] && [dict exists $stages $second]} {
    lappend members [dict get $stages $second]
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  dict lappend elements $domain [list [lindex $location 0] [lindex $location 1] $members]
}

foreach {domain chains} $scan_chains {
  if {![dict exists $elements $domain]} {
    error "scan stitch: no scan flops on $domain"
  }
  set list [lsort -integer -index 0 [dict get $elements $domain]]
  set count [llength $chains]
  set size [expr {int(ceil([llength $list] / double($count)))}]
  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  for {set chain 0} {$chain < $count} {incr chain} {
    # a strip of the die, walked row band by row band from the port edge
    set strip [lrange $list [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set ordered {}
    foreach element $strip {
      set row [expr {[lindex $element 1] / $band}]
      set key [expr {$row % 2 ? -[lindex $element 0] : [lindex $element 0]}]
      lappend ordered [list $row $key [lindex $element 2]]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set index [lindex $chains $chain]
    set net [port_net $block "scan_in\[$index\]"]
    set length 0
    foreach element $ordered {
      foreach flop [lindex $element 2] {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $net
        set flop_output [$flop findITerm QN]
        set net [$flop_output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          $flop_output connect $net
        }
        incr length
      }
    }

    # chains of hardened blocks join after the flops, in the order given
    if {[info exists scan_segments] && [dict exists $scan_segments $index]} {
      foreach {name scan_input scan_output} [dict get $scan_segments $index] {
        set inst [$block findInst $name]
        set pin [$inst findITerm $scan_input]
        set old [$pin getNet]
        if {$old ne "NULL"} {
          $pin disconnect
          remove_if_dead $old
        }
        $pin connect $net
        set pin [$inst findITerm $scan_output]
        set net [$pin getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "${name}_$scan_output"]
          $pin connect $net
        }
      }
    }

    # the RTL ties the scan output low, so its constant driver gives way
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
      remove_if_dead $old
    }
    $output connect $net
    puts "scan stitch: chain $index on $domain, $length flops"
  }
  dict unset elements $domain
}

dict for {domain list} $elements {
  error "scan stitch: [llength $list] scan flops on clock '$domain' belong to no chain"
}
