set block [ord::get_db_block]

proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

# the port, or the first of the buffers ahead of it, that takes the end of a chain
proc chain_tail {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return $iterm
      }
    }
  }
  return ""
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaf_latency {pin} {
  with_output_to_variable text {report_arrival -scene FF -digits 3 [get_pins [$pin getName /]]}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "scan order: no clock arrival at [$pin getName /]"
}

# chains as stitched, with a synchronizer's two stages kept together
set lengths {}
set heads {}
set tails {}
set elements {}
foreach index [dict get $scan_chains core_clk] {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set first [scan_load [$bterm getNet]]
  if {$first eq ""} {
    error "scan order: scan_in\[$index\] reaches no scan flop"
  }
  set head [[$first getNet] getName]
  set flops {}
  set flop [$first getInst]
  while 1 {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    set tail [chain_tail $net "scan_out\[$index\]"]
    if {$tail ne ""} {
      break
    }
    set load [scan_load $net]
    if {$load eq ""} {
      error "scan order: chain $index breaks after [$flop getName]"
    }
    set flop [$load getInst]
  }
  dict set lengths $index [llength $flops]
  dict set heads $index $head
  dict set tails $index $tail
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set members [list $flop]
    if {[regexp {first_stage$} [regsub {\$.*} [$flop getName] ""]]} {
      lappend members [lindex $flops [incr i]]
    }
    lappend elements $members
  }
}

# elements by the clock leaf of their first flop
set leaves [dict create]
foreach members $elements {
  set flop [lindex $members 0]
  set leaf [[[$flop findITerm CLK] getNet] getName]
  dict lappend leaves $leaf [list {*}[$flop getLocation] $members]
}
set latency [dict create]
set groups {}
dict for {leaf list} $leaves {
  set flop [lindex $list 0 2 0]
  dict set latency $leaf [leaf_latency [$flop findITerm CLK]]
  set x 0
  set y 0
  foreach element $list {
    incr x [lindex $element 0]
    incr y [lindex $element 1]
  }
  lappend groups [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}] $leaf $list]
}

# leaves to chains in strips across the die, a leaf split only at a strip edge
set groups [lsort -integer -index 0 $groups]
set parts [dict create]
set queue $groups
foreach index [dict get $scan_chains core_clk] {
  set room [dict get $lengths $index]
  set taken {}
  while {$room > 0} {
    set queue [lassign $queue group]
    lassign $group x y leaf list
    set size 0
    foreach element $list {
      incr size [llength [lindex $element 2]]
    }
    if {$size <= $room} {
      lappend taken $group
      incr room -$size
      continue
    }
    set list [lsort -integer -index 0 $list]
    set kept {}
    while {$room > 0} {
      set list [lassign $list element]
      if {[llength [lindex $element 2]] > $room} {
        set list [linsert $list 0 $element]
        break
      }
      lappend kept $element
      incr room -[llength [lindex $element 2]]
    }
    if {$room > 0} {
      error "scan order: chain $index cannot end between the stages of a synchronizer"
    }
    lappend taken [list $x $y $leaf $kept]
    set queue [linsert $queue 0 [list $x $y $leaf $list]]
  }
  dict set parts $index $taken
}

# Leaves follow each other by distance, and a step to a leaf clocked later
# at FF costs 5 um a ps, since that hop would need hold buffers where the
# reverse step needs none.
set hold_cost [expr {5 * [$block getDbUnitsPerMicron]}]
foreach index [dict get $scan_chains core_clk] {
  set here [port_point [$block findBTerm "scan_in\[$index\]"]]
  set current ""
  set left [dict get $parts $index]
  set order {}
  while {[llength $left] > 0} {
    set best -1
    set best_cost 0
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] x y leaf
      set cost [distance $here [list $x $y]]
      if {$current ne ""} {
        set late [expr {[dict get $latency $leaf] - [dict get $latency $current]}]
        if {$late > 0} {
          set cost [expr {$cost + $late * $hold_cost}]
        }
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    lassign [lindex $left $best] x y current list
    set left [lreplace $left $best $best]

    # nearest flop next inside the leaf
    while {[llength $list] > 0} {
      set near 0
      for {set i 1} {$i < [llength $list]} {incr i} {
        if {[distance $here [lrange [lindex $list $i] 0 1]] < [distance $here [lrange [lindex $list $near] 0 1]]} {
          set near $i
        }
      }
      set element [lindex $list $near]
      set list [lreplace $list $near $near]
      lappend order {*}[lindex $element 2]
      set here [lrange $element 0 1]
    }
  }

  # stitch again in the new order
  set net [$block findNet [dict get $heads $index]]
  set before ""
  set crossings 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$before ne "" && $leaf ne $before} {
      incr crossings
    }
    set before $leaf
    set net [[$flop findITerm QN] getNet]
  }
  set tail [dict get $tails $index]
  $tail disconnect
  $tail connect $net
  puts "scan order: chain $index, [llength $order] flops, [llength [dict get $parts $index]] leaves, $crossings leaf changes"
}
