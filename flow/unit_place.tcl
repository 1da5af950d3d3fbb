source flow/asap7.tcl
source flow/unit_settings.tcl
set build $::env(BUILD)

read_db $build/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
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

# Placement weights the late nets but keeps none of its trial buffers. Kept,
# they were 28,561 BUFx2 and BUFx3 cells, half the top's placed cells, with
# repeaters every 25 to 35 um on the arms and buses.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
foreach inst $repeaters {
  $inst setPlacementStatus PLACED
}

# spare cells, then scan chains by location
source flow/spare_marks.tcl
source flow/spares.tcl
source flow/scan_stitch.tcl

# tile chains
# The RTL feeds tile k from scan_in[k] and chains its four chains. The top's
# flops of the chain follow the tile's last chain, walked from the north end
# of their strip down to scan_out[k] on the south edge.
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

foreach chain [dict get $scan_chains core_clk] {
  set tile [$block findInst u_tile$chain]
  set tile_input [$tile findITerm {scan_in[0]}]
  set net [$tile_input getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "tile chain: u_tile$chain/scan_in\[0\] is on [$net getName], not driven by scan_in\[$chain\]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    error "tile chain: u_tile$chain/scan_in\[0\] is not driven by scan_in\[$chain\]"
  }
  set elements [lreverse [chain_elements $block $chain]]

  set tile_output [$tile findITerm {scan_out[3]}]
  set net [$tile_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "u_tile${chain}_scan_3"]
    $tile_output connect $net
  }
  foreach element $elements {
    foreach flop $element {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && $old ne $net} {
    remove_if_dead $old
  }
  $output connect $net
  puts "tile chain: chain $chain runs through u_tile$chain and then [llength $elements] elements of the top"
}

# port buffers, electrical and setup repair
# Setup is repaired here already, because most of the top's paths cross a
# tile row or an arm, and the buffers of the electrical repair are too weak
# for that distance.
hook before_repair
estimate_parasitics -placement
buffer_ports
mark_spares
repair_design
repair_timing -setup
hook after_repair

detailed_placement
check_placement
clear_spare_marks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $tap_cell $build/place.v
