# registers and clock-tree cells of the top, sorted as the power split sorts them
set scene [sta::cmd_corner]
set registers {}
set clock_cells [dict create]
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] in $macro_cells} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clocked [lmap pin $outputs {expr {[get_property $pin clocks] ne ""}}]
  if {[llength $outputs] > 0 && 0 ni $clocked} {
    dict set clock_cells [get_full_name $cell] $cell
  } elseif {[get_property $cell is_sequential]} {
    lappend registers $cell
  }
}

proc power_words {cell} {
  join [lmap value [sta::instance_power $cell $::scene] {format %.6e $value}]
}

foreach cell $registers {
  puts "result register [get_full_name $cell] [get_property $cell ref_name] [power_words $cell]"
}

# Every load of a clock-tree cell is named with its kind, so that the tree
# can be walked down to the registers, SRAMs and tiles that it serves.
dict for {name cell} $clock_cells {
  puts "result clock_cell $name [get_property $cell ref_name] [power_words $cell]"
  if {[get_property $cell is_clock_gate]} {
    puts "result clock_gate $name"
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      set load_name [get_full_name $load]
      if {[get_property $load is_hierarchical] || [regexp {^([^/]+)/} $load_name -> instance]
          && $instance in $block_instances} {
        set kind block
      } elseif {[get_property $load ref_name] in $macro_cells} {
        set kind macro
      } elseif {[dict exists $clock_cells $load_name]} {
        set kind clock
      } elseif {[get_property $load is_sequential]} {
        set kind register
      } else {
        set kind other
      }
      puts "result clock_load $name $kind $load_name"
    }
  }
}

puts "result groups_end"
