foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# The floorplan and pdn stages hold only the taps, so the checks of placed
# cells and of the scan chains, which are stitched after global placement,
# wait for the place stage.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set placed [expr {$stage ni {floorplan pdn}}]

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc not_run {name reason} {
  puts "NOT RUN $name: $reason"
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

proc listed {items {most 5}} {
  if {[llength $items] == 0} {
    return none
  }
  return [join [lrange $items 0 [expr {$most - 1}]] ", "]
}

proc level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0}]
}

proc is_cell {inst} {
  return [expr {[$inst isPlaced] && ![[$inst getMaster] isBlock]}]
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
result utilization [expr {$utilization >= $low && $utilization <= $high && ($unplaced == 0 || !$placed)}] \
  [format "%.1f%% of the core (limits %.0f%% to %.0f%%), %d cells unplaced at the %s stage" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] $unplaced $stage]

# keep-outs and macros
set intruders 0
foreach box [setting keep_outs {}] {
  lassign $box llx lly urx ury
  foreach inst [$block getInsts] {
    if {![is_cell $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $llx * $dbu && $x < $urx * $dbu && $y >= $lly * $dbu && $y < $ury * $dbu} {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0}] "[llength [setting keep_outs {}]] boxes, $intruders cells inside"

set macro_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_boxes $inst [box_of $inst]
  }
}

if {[info exists macro_halo]} {
  set halo [expr {round($macro_halo * $dbu)}]
  set halo_boxes [lmap {inst box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  }]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [box_of $row]
    foreach box $halo_boxes {
      if {[overlap $row_box $box]} {
        incr rows_inside
        break
      }
    }
  }
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {![is_cell $inst]} {
      continue
    }
    set cell_box [box_of $inst]
    foreach box $halo_boxes {
      if {[overlap $cell_box $box]} {
        incr cells_inside
        break
      }
    }
  }
  result halos [expr {$rows_inside == 0 && $cells_inside == 0}] \
    "[dict size $macro_boxes] macros with $macro_halo um halos, $rows_inside rows and $cells_inside cells inside"
}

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

if {[info exists ::env(MACRO_COUNTS)]} {
  set counts {}
  set ok 1
  foreach {pattern expected} $::env(MACRO_COUNTS) {
    set found 0
    dict for {inst box} $macro_boxes {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        incr found
      }
    }
    lappend counts "$found $pattern of $expected"
    set ok [expr {$ok && $found == $expected}]
  }
  result macro_count [expr {$ok && [llength $counts] > 0}] [join $counts ", "]
}

if {[dict size $macro_boxes] > 0} {
  set outside {}
  set overlapping {}
  set others [dict keys $macro_boxes]
  dict for {inst box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend outside [$inst getName]
    }
    set others [lrange $others 1 end]
    foreach other $others {
      if {[overlap $box [dict get $macro_boxes $other]]} {
        lappend overlapping "[$inst getName] and [$other getName]"
      }
    }
  }
  result macro_placement [expr {[llength $outside] == 0 && [llength $overlapping] == 0}] \
    "[dict size $macro_boxes] macros, outside the core: [listed $outside], overlapping: [listed $overlapping]"
}

# The spine and the column run along the middle of the core, so a macro
# whose pins face the spine has them on its edge nearest the core's
# horizontal centre line, and one facing the column nearest the vertical one.
if {[info exists ::env(MACRO_PINS_FACE)]} {
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set facing_wrong {}
  set checked 0
  dict for {inst box} $macro_boxes {
    set target ""
    foreach {pattern toward} $::env(MACRO_PINS_FACE) {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set target $toward
        break
      }
    }
    if {$target eq ""} {
      continue
    }
    incr checked
    lassign $box x0 y0 x1 y1
    if {$target eq "spine"} {
      set edge [expr {($y0 + $y1) / 2.0 > $middle_y ? "bottom" : "top"}]
    } else {
      set edge [expr {($x0 + $x1) / 2.0 < $middle_x ? "right" : "left"}]
    }
    set away 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      lassign [box_of $iterm] px0 py0 px1 py1
      set distances [dict create bottom [expr {$py0 - $y0}] top [expr {$y1 - $py1}] \
        left [expr {$px0 - $x0}] right [expr {$x1 - $px1}]]
      set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      if {$nearest ne $edge} {
        incr away
      }
    }
    if {$away > 0 || $pins == 0} {
      lappend facing_wrong "[$inst getName] [$inst getOrient] $away of $pins pins off the $edge edge"
    }
  }
  result macro_pins [expr {[llength $facing_wrong] == 0 && $checked > 0}] \
    "$checked macros, pins not facing the spine or column: [listed $facing_wrong]"
}

# plain channels, the gaps between neighbours in a row that hold no other macro
if {[info exists ::env(CHANNEL_LIMIT)]} {
  set limit [expr {round($::env(CHANNEL_LIMIT) * $dbu)}]
  set tiles [dict filter $macro_boxes script {inst box} {
    string match $::env(CHANNEL_CELL) [[$inst getMaster] getName]
  }]
  set widths {}
  set wide {}
  set filled 0
  dict for {inst box} $tiles {
    lassign $box x0 y0 x1 y1
    set neighbour ""
    dict for {other other_box} $tiles {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$ox0 >= $x1 && $oy1 > $y0 && $oy0 < $y1 && ($neighbour eq "" || $ox0 < $neighbour_x)} {
        set neighbour $other
        set neighbour_x $ox0
        set gap [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
      }
    }
    if {$neighbour eq "" || $neighbour_x == $x1} {
      continue
    }
    set plain 1
    dict for {other other_box} $macro_boxes {
      if {[overlap $gap $other_box]} {
        set plain 0
      }
    }
    if {!$plain} {
      continue
    }
    set width [expr {$neighbour_x - $x1}]
    lappend widths [microns $width]
    if {$width > $limit} {
      lappend wide "[$inst getName] to [$neighbour getName] [microns $width] um"
    }
    foreach cell [$block getInsts] {
      if {[is_cell $cell] && [overlap [box_of $cell] $gap]} {
        incr filled
      }
    }
  }
  set span [expr {[llength $widths] > 0 ? "[tcl::mathfunc::min {*}$widths] to [tcl::mathfunc::max {*}$widths] um" : "none"}]
  result channels [expr {[llength $wide] == 0 && $filled == 0}] \
    "[llength $widths] plain channels, $span wide (limit $::env(CHANNEL_LIMIT) um), $filled cells inside, too wide: [listed $wide]"
}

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

if {[info exists ::env(ROUTING_LIMIT)]} {
  set limit_level [level $::env(ROUTING_LIMIT)]
  set over {}
  foreach {name layer} [list signal_layers [lindex [split $signal_layers -] end] \
    clock_layers [lindex [split $clock_layers -] end] top_routing_layer $top_routing_layer] {
    if {[level $layer] > $limit_level} {
      lappend over "$name up to $layer"
    }
  }
  foreach layer $pin_layers {
    if {[level $layer] > $limit_level} {
      lappend over "pins on $layer"
    }
  }
  result layer_limits [expr {[llength $over] == 0}] \
    "signals $signal_layers, clocks $clock_layers, pins on $pin_layers against M1 to $::env(ROUTING_LIMIT), over: [listed $over]"
}

if {[info exists ::env(SUPPLY_LAYERS)] && $stage eq "floorplan"} {
  not_run supply_layers "the power grid is built at the pdn stage"
} elseif {[info exists ::env(SUPPLY_LAYERS)]} {
  # the fill patches of the via stacks on M3 are not straps
  set straps [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
          dict incr straps [[$box getTechLayer] getName]
        }
      }
    }
  }
  set missing {}
  set extra {}
  foreach layer $::env(SUPPLY_LAYERS) {
    if {![dict exists $straps $layer]} {
      lappend missing $layer
    }
  }
  dict for {layer count} $straps {
    if {$layer ni $::env(SUPPLY_LAYERS)} {
      lappend extra "$layer ($count)"
    }
  }
  set found [lmap layer [lsort -command {apply {{a b} {expr {[level $a] - [level $b]}}}} [dict keys $straps]] {
    format "%s %d" $layer [dict get $straps $layer]
  }]
  result supply_layers [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "straps on [listed $found 9], missing on: [listed $missing 9], off the plan: [listed $extra 9]"
}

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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend sinks $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        # a tile carries chain i from its scan_in[i] to its scan_out[i]
        lappend nets [[$inst findITerm "scan_out\[$index\]"] getNet]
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

if {!$placed} {
  not_run scan_chains "stitched after global placement"
  puts "$failures checks failed"
  exit [expr {$failures > 0}]
}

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
