foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  return $default
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set aspect [setting aspect_ratio 1.0]
result outline [expr {abs($ratio - $aspect) <= 0.05 * $aspect}] \
  [format "die %.2f x %.2f um, ratio %.2f against %.2f" [microns [$die dx]] [microns [$die dy]] $ratio $aspect]

set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_SPACER [$master getType]] || [string match *FILL* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
lassign $utilization_limits low high
result utilization [expr {$utilization >= $low && $utilization <= $high && $unplaced == 0}] \
  [format "%.1f%% of the core (limits %.0f%% to %.0f%%), %d cells unplaced" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] $unplaced]

# keep-outs and macros
set intruders 0
foreach box [setting keep_outs {}] {
  lassign $box llx lly urx ury
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $llx * $dbu && $x < $urx * $dbu && $y >= $lly * $dbu && $y < $ury * $dbu} {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0}] "[llength [setting keep_outs {}]] boxes, $intruders cells inside"

set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set allowed {}
  foreach {pattern orients} [setting macro_orientations {}] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set allowed $orients
      break
    }
  }
  if {[lsearch -exact $allowed [$inst getOrient]] < 0 || [$inst getPlacementStatus] ne "FIRM"} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result macros [expr {[llength $wrong] == 0}] "$macros macros, wrong or not fixed: [lrange $wrong 0 4]"

# pins
set misplaced {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_pin_layer} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      incr signal_pins
      set edge ""
      foreach {pattern side} [setting pin_sides [list * $pin_edge]] {
        if {[string match $pattern $name]} {
          set edge $side
          break
        }
      }
      set on_edge [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on_edge $edge] || [lsearch -exact $pin_layers $layer] < 0} {
        lappend misplaced "$name on $layer off the $edge edge"
      }
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal and $supply_pins supply pin shapes, misplaced: [lrange $misplaced 0 4]"

proc pin_x {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

if {[info exists clock_pin]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set offset [microns [expr {abs([pin_x $block $clock_pin] - $middle)}]]
  result clock_pin [expr {$offset <= 2.0}] [format "%s %.2f um from the middle of the edge" $clock_pin $offset]
}

if {[info exists lanes]} {
  set previous -1
  set reversed {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set xs {}
    foreach {bus bits} $lane_buses {
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend xs [pin_x $block "$bus\[[expr {$lane * $bits + $bit}]\]"]
      }
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $previous} {
      lappend reversed $lane
    }
    set previous [lindex $xs end]
  }
  result lane_order [expr {[llength $reversed] == 0}] "$lanes lanes, out of order: $reversed"
}

# routing layers
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
set supply_level [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
set high_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_straps
      }
    }
  }
}
result routing_layers [expr {$high_wires == 0 && $high_straps == 0}] \
  "$high_wires signal shapes above $top_routing_layer, $high_straps supply shapes above $supply_pin_layer"

# scan chains
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set through [$driver findITerm CLK]
    if {$through eq "NULL"} {
      set through [$driver findITerm A]
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# the scan inputs and output ports that a net reaches through repeaters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

set scan_flops [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASR* $master]} {
    lappend unscanned [$inst getName]
  }
}
result scan_flops [expr {[llength $unscanned] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $unscanned] other registers: [lrange $unscanned 0 4]"

set enable_loads 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [clock_port [[$inst findITerm SE] getNet]]
    if {$source eq "scan_en"} {
      incr enable_loads
    }
  }
}
result scan_enable [expr {$enable_loads == [dict size $scan_flops]}] \
  "$enable_loads of [dict size $scan_flops] scan enables reach scan_en"

foreach {domain chains} $scan_chains {
  set lengths {}
  foreach index $chains {
    set problems {}
    set length 0
    set last ""
    set sinks [scan_sinks [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {1} {
      if {[llength $sinks] != 1} {
        lappend problems "branch or break after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $sinks] sinks"
        break
      }
      set sink [lindex $sinks 0]
      if {$sink eq "scan_out\[$index\]"} {
        break
      }
      if {[string match scan_out* $sink]} {
        lappend problems "ends on $sink"
        break
      }
      set name [$sink getName]
      if {[dict get $scan_flops $name] != 0} {
        lappend problems "$name twice"
        break
      }
      set previous [expr {$last eq "" ? "" : [regsub {\$.*} [$last getName] ""]}]
      if {[string match *first_stage $previous]
          && [regsub {\$.*} $name ""] ne [string map {first_stage second_stage} $previous]} {
        lappend problems "[$last getName] feeds $name"
      }
      dict set scan_flops $name 1
      if {[clock_port [[$sink findITerm CLK] getNet]] ne $domain} {
        lappend problems "$name not on $domain"
      }
      incr length
      set last $sink
      set sinks [scan_sinks [[$sink findITerm QN] getNet]]
    }
    if {$last ne "" && [string match *first_stage [regsub {\$.*} [$last getName] ""]]} {
      lappend problems "ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    result scan_chain_$index [expr {[llength $problems] == 0 && $length > 0}] \
      "$length flops on $domain [lrange $problems 0 2]"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result scan_balance_$domain [expr {$longest - $shortest <= max(2, 0.05 * $longest)}] \
    "chains of $shortest to $longest flops"
}

set missing {}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend missing $name
  }
}
result scan_coverage [expr {[llength $missing] == 0}] "[llength $missing] scan flops on no chain: [lrange $missing 0 4]"

puts "$failures checks failed"
exit [expr {$failures > 0}]
