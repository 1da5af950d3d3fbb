source flow/unit_settings.tcl
source flow/unit_stream.tcl

# The extracted wires differ from the global routes on the long nets from
# the tiles to the result bank, so setup and hold are repaired once more.
# Ahead of that, the delay cells at the head of the stream registers'
# branch are counted again on the extracted wires, whose delay the
# clock-tree stage's estimate puts about 30 ps too high at SS, the outputs
# still under the hold aim get slower port buffers, and the handshakes'
# reset inputs are padded to flat timing's requirement.
proc routed_changes {} {
  balance_tile_pins [ord::get_db_block]
  lassign [tune_stream_delays [ord::get_db_block] [stream_clock_pins] [get_ports $::stream_outputs]] count cell
  puts "stream branch: $count delay cells, the last $cell"
  trim_stream_ports [ord::get_db_block] [stream_clock_pins] [get_ports $::stream_outputs]
  pad_handshake_resets [ord::get_db_block]
}

proc final_clock_changes {step} {
  if {$step eq "apply"} {
    routed_changes
  }
  return 1
}

# tile pins
# The clock-tree stage balances the tile pins on the placement estimate with
# delay cells of about 40 ps at SS, so on the extracted wires the tiles'
# registers lay up to 40 ps apart, and the latest tile set the flat skew.
# Each pin now takes the delay cells and leaf buffer size that bring its
# registers nearest the latest of the tiles' earliest choices, at SS. A
# tile's registers follow its pin by the tile view's clock tree path, which
# grows with the slew at the pin (about 0.3 ps a ps), so the delay cells
# stand beside the pin and the long wire stays on the leaf buffer.
proc tile_tree_path {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]
      || ![regexp [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> slews]} {
    error "tile pins: no clock tree path in $view"
  }
  return [list [split $slews ,] [split $values ,]]
}

proc tile_register_arrival {pin table} {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set slew [get_property [get_pins $name] slew_max_rise]
  lassign $table slews values
  set last [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $slews $index+1]} {incr index} {}
  lassign [lrange $slews $index $index+1] s0 s1
  lassign [lrange $values $index $index+1] v0 v1
  expr {[get_property [get_pins $name] arrival_max_rise] + $v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

proc tile_delay_cells {pin} {
  set cells {}
  set net [$pin getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match tile_clock_delay* [$driver getName]]} {
      break
    }
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc tile_leaf_buffer {pin} {
  set cells [tile_delay_cells $pin]
  set net [expr {[llength $cells] ? [[[lindex $cells 0] findITerm A] getNet] : [$pin getNet]}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] != 1} {
    return ""
  }
  return [$driver getInst]
}

proc set_tile_delays {pin count last_cell} {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  while {[llength [tile_delay_cells $pin]] < $count} {
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell $::trunk_delay_cell -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name tile_clock_delay
  }
  while {[llength [tile_delay_cells $pin]] > $count} {
    set cell [lindex [tile_delay_cells $pin] end]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $pin connect $input
  }
  set cells [tile_delay_cells $pin]
  foreach cell $cells {
    set master [expr {$cell eq [lindex $cells end] ? $last_cell : $::trunk_delay_cell}]
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [$cell getName] $master
    }
  }
}

proc balance_tile_pins {block} {
  set table ""
  foreach view $::env(MACRO_LIBS_SS) {
    if {[string match *lra_tile_SS.lib $view]} {
      set table [tile_tree_path $view]
    }
  }
  if {$table eq ""} {
    error "tile pins: no SS view of the tile"
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lra_tile"} {
      lappend pins [$inst findITerm core_clk]
    }
  }
  set options [dict create]
  set earliest {}
  foreach pin $pins {
    set leaf [tile_leaf_buffer $pin]
    set sizes [expr {$leaf eq "" ? [list ""] : $::tile_leaf_buffers}]
    set list {}
    foreach size $sizes {
      if {$size ne ""} {
        replace_cell [$leaf getName] $size
      }
      for {set count 0} {$count <= $::tile_delay_limit} {incr count} {
        foreach cell $::stream_delay_last_cells {
          set_tile_delays $pin $count $cell
          lappend list [list [tile_register_arrival $pin $table] $size $count $cell]
          if {$count == 0} {
            break
          }
        }
      }
    }
    dict set options $pin $list
    lappend earliest [tcl::mathfunc::min {*}[lmap option $list {lindex $option 0}]]
  }
  set target [tcl::mathfunc::max {*}$earliest]
  foreach pin $pins {
    set best ""
    foreach option [dict get $options $pin] {
      set cost [expr {abs([lindex $option 0] - $target) + 0.5 * [lindex $option 2]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost {*}$option]
      }
    }
    lassign $best cost arrival size count cell
    set leaf [tile_leaf_buffer $pin]
    if {$size ne ""} {
      replace_cell [$leaf getName] $size
    }
    set_tile_delays $pin $count $cell
    puts [format "tile pins: %s registers at %.1f ps, leaf %s, %d delay cells, last %s" [[$pin getInst] getName] \
      [tile_register_arrival $pin $table] [expr {$size eq "" ? "kept" : $size}] $count $cell]
  }
  puts [format "tile pins: target %.1f ps at SS" $target]
}

set detailed_route_options {}
set route_mend_rounds 2
set slew_mend_rounds 2

source flow/route.tcl
