set block [ord::get_db_block]

# Repair may put a scan hop behind a functional inverter and an inverter of
# its own, so hops are followed through buffers and inverters, and a load
# counts only at even parity.
proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $name kind]} {
    return ""
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  list $net [expr {$kind eq "INV"}]
}

proc scan_load {net} {
  set fronts [list [list $net 0]]
  for {set depth 0} {$depth < 12 && [llength $fronts] > 0} {incr depth} {
    set next {}
    foreach front $fronts {
      lassign $front net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI" && !$parity} {
          return $iterm
        }
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
          lappend next [list [lindex $output 0] [expr {$parity ^ [lindex $output 1]}]]
        }
      }
    }
    set fronts $next
  }
  return ""
}

# The repeaters from a net to the port, as their input pins, with the parity
# of the net that feeds each.
proc port_path {net port {parity 0} {depth 0}} {
  if {!$parity} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list [list $bterm $parity]]
      }
    }
  }
  if {$depth >= 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [repeater_output [$iterm getInst]]
    if {$output eq ""} {
      continue
    }
    set rest [port_path [lindex $output 0] $port [expr {$parity ^ [lindex $output 1]}] [expr {$depth + 1}]]
    if {$rest ne ""} {
      return [linsert $rest 0 [list $iterm $parity]]
    }
  }
  return ""
}

# The pin that takes the end of a chain: the port, or the input of the first
# repeater on the way to it from which every net leads to the port alone, fed
# at even parity. Repair can put the port behind the register's own
# functional inverter, whose input must not move.
proc chain_tail {net port} {
  set path [port_path $net $port]
  if {$path eq ""} {
    return ""
  }
  for {set index 0} {$index < [llength $path]} {incr index} {
    lassign [lindex $path $index] pin parity
    if {$parity} {
      continue
    }
    set alone 1
    foreach step [lrange $path $index end-1] {
      set output [[lindex $step 0] getInst]
      set loads [lmap iterm [[[$output findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] > 1 || [llength [[[$output findITerm Y] getNet] getBTerms]] > 1} {
        set alone 0
        break
      }
    }
    if {$alone} {
      return $pin
    }
  }
  error "scan order: no pin of its own on the way from [$net getName] to $port"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaf_latency {pin clock} {
  with_output_to_variable text {report_arrival -scene FF -digits 3 [get_pins [$pin getName /]]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "scan order: no clock arrival at [$pin getName /]"
}

# The stream outputs' nets are dont_touch, and some of their registers
# drive a scan hop, so the mark is lifted around each change.
proc rewire {iterm net} {
  set old [$iterm getNet]
  set marks {}
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend marks $changed
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach changed $marks {
    $changed setDoNotTouch 1
  }
}

# A buffer or inverter that repair put on a scan hop keeps its old hop after
# the chain is stitched again, so it goes once it drives nothing.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::scan_buffers_removed
    set net $input
  }
  return 0
}

# the top's part of each chain as stitched: from the tile's last scan output
# on a core chain, from the port on the ring chain
set lengths {}
set heads {}
set tails {}
set chain_leaves {}
set elements [dict create]
foreach {clock chains} $scan_chains {
  foreach index $chains {
    set tile [$block findInst u_tile$index]
    if {$tile ne "NULL"} {
      set head [[$tile findITerm {scan_out[3]}] getNet]
    } else {
      set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    }
    set first [scan_load $head]
    if {$first eq ""} {
      error "scan order: the top's part of chain $index reaches no scan flop"
    }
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
    dict set heads $index [$first getNet]
    dict set tails $index $tail
    set before ""
    set changes 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$before ne "" && $leaf ne $before} {
        incr changes
      }
      set before $leaf
    }
    dict set chain_leaves $index $changes

    # a synchronizer's two stages stay one element
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      set members [list $flop]
      if {[regexp {first_stage$} [regsub {\$.*} [$flop getName] ""]]} {
        lappend members [lindex $flops [incr i]]
      }
      dict lappend elements $clock $members
    }
  }
}

set scan_buffers_removed 0
set old_hops {}
foreach {clock chains} $scan_chains {

  # elements by the clock leaf of their first flop
  set leaves [dict create]
  foreach members [dict get $elements $clock] {
    set flop [lindex $members 0]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list {*}[$flop getLocation] $members]
  }
  set latency [dict create]
  set groups {}
  dict for {leaf list} $leaves {
    set flop [lindex $list 0 2 0]
    dict set latency $leaf [leaf_latency [$flop findITerm CLK] $clock]
    set x 0
    set y 0
    foreach element $list {
      incr x [lindex $element 0]
      incr y [lindex $element 1]
    }
    lappend groups [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}] $leaf $list]
  }

  # leaves to chains in strips from west to east, a leaf split only at a strip edge
  set groups [lsort -integer -index 0 $groups]
  set parts [dict create]
  set queue $groups
  foreach index $chains {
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
  foreach index $chains {
    set head [dict get $heads $index]
    set driver [$head getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found here_x here_y
      set here [list $here_x $here_y]
    } else {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set here [list [$box xMin] [$box yMin]]
    }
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
    set net $head
    set before ""
    set changes 0
    set old_nets {}
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      lappend old_nets [$scan_input getNet]
      rewire $scan_input $net
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$before ne "" && $leaf ne $before} {
        incr changes
      }
      set before $leaf
      set net [[$flop findITerm QN] getNet]
    }
    set tail [dict get $tails $index]
    lappend old_nets [$tail getNet]
    rewire $tail $net
    foreach old $old_nets {
      lappend ::old_hops [$old getName]
    }
    puts "scan order: chain $index on $clock, [llength $order] flops of the top, [llength [dict get $parts $index]] leaves,\
      leaf changes [dict get $chain_leaves $index] before, $changes after"
  }
}
# Chains hand flops to each other, so the old hops are cleared only once
# every chain stands.
foreach name [lsort -unique $old_hops] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded_buffers $net
  }
}
puts "scan order: $scan_buffers_removed buffers of the old hops removed"
