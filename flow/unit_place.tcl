source flow/asap7.tcl
source flow/unit_settings.tcl
set build $::env(BUILD)

read_db $build/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
# The tree will run on M5, which has well under the platform's clock wire
# resistance of about 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
hook after_sdc

# tiles and SRAMs stay where the floorplan put them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# broadcast repeaters
# Each repeater register of an arm is put halfway between the middle of the
# die, where the broadcast sources stand, and the middle of the tile pins
# that it drives. It stays there during global placement, so that the wire
# from the column and the wire on to the tiles share the distance.
proc tile_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [lrange [$iterm getAvgXY] 1 2]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[tile_pins [$output getNet]]
        }
      }
    }
  }
  return $pins
}

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set repeaters {}
foreach inst [$block getInsts] {
  if {![regexp {^u_bcast_(west|east)[./]} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins {*}[tile_pins [$iterm getNet]]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set x [expr {($centre_x + [tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]) / 2}]
  set y [expr {($centre_y + [tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]) / 2}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
  lappend repeaters $inst
}
puts "broadcast repeaters: [llength $repeaters] placed toward their tile pins"

global_placement -timing_driven -density $place_density
foreach inst $repeaters {
  $inst setPlacementStatus PLACED
}

# scan chains by location
source flow/scan_stitch.tcl

# tile chains
# A strip's chain climbs from the south edge, so it is laid out again as a
# loop: up over every second element and back down over the others, which
# puts both of its ends next to the scan pins. The tile with the chain's
# number joins the loop after the element nearest its scan input, so that the
# path into the tile stays short.
proc chain_elements {block index} {
  set elements {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $elements
    }
    set previous [lindex $elements end end]
    if {$previous ne "" && [string match *first_stage* [$previous getName]]} {
      lset elements end [list $previous $next]
    } else {
      lappend elements [list $next]
    }
    set net [[$next findITerm QN] getNet]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

foreach chain [dict get $scan_chains core_clk] {
  set up {}
  set down {}
  foreach {even odd} [chain_elements $block $chain] {
    lappend up $even
    if {$odd ne ""} {
      set down [linsert $down 0 $odd]
    }
  }
  set loop [concat $up $down]

  set tile [$block findInst u_tile$chain]
  lassign [[$tile findITerm {scan_in[0]}] getAvgXY] found pin_x pin_y
  set join 0
  for {set index 1} {$index < [llength $loop]} {incr index} {
    set flop [lindex $loop $index end]
    if {[distance $flop $pin_x $pin_y] < [distance [lindex $loop $join end] $pin_x $pin_y]} {
      set join $index
    }
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index < [llength $loop]} {incr index} {
    foreach flop [lindex $loop $index] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {$index != $join} {
      continue
    }
    for {set part 0} {$part < 4} {incr part} {
      set tile_input [$tile findITerm "scan_in\[$part\]"]
      set old [$tile_input getNet]
      if {$old ne "NULL"} {
        $tile_input disconnect
        remove_if_dead $old
      }
      $tile_input connect $net
      set tile_output [$tile findITerm "scan_out\[$part\]"]
      set net [$tile_output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "u_tile${chain}_scan_$part"]
        $tile_output connect $net
      }
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  $output disconnect
  $output connect $net
  puts "tile chain: chain $chain joins u_tile$chain after element [expr {$join + 1}] of [llength $loop]"
}

# port buffers, electrical and setup repair
# Setup is repaired here already, because most of the top's paths cross a
# tile row or an arm, and the buffers of the electrical repair are too weak
# for that distance.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
hook after_repair

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $tap_cell $build/place.v
