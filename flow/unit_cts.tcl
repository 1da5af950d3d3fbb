source flow/unit_settings.tcl
source flow/hook.tcl
source flow/unit_stream.tcl
source flow/sram_clocks.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# Repair needs setup at SS and hold at FF in one session, so both corners are
# read here. The SRAMs' one typical view stands for both.
define_corners {*}$timing_corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $timing_corners {
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use_cells

read_db $build/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# root clock gates
# The eight tile gates stand in a row just above the core_clk pin, west arm
# gates to the west, so that every tile branch leaves the root at once.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_box [$clock_pin getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y [expr {[[$block getCoreArea] yMin] + $root_gate_rows * $row_height}]
set index 0
set root_gates {}
foreach tile $root_gate_order {
  set gate [$block findInst u_tile_cg${tile}.u_icg]
  set width [[$gate getMaster] getWidth]
  set offset [expr {round(($index - 3.5) * [ord::microns_to_dbu $root_gate_pitch])}]
  $gate setLocation [expr {$root_x + $offset - $width / 2}] $gate_y
  lappend root_gates $gate
  incr index
}
detailed_placement

# Repair would size the gates and move them back beside their tiles.
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
  set_dont_touch [$gate getName]
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, ahead of
# the registers that read them, so their clock pins leave the clock net here
# and join the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# spare gates
# A spare gate's flops lie all over the core, so with the gate on the clock
# net the builder balanced the tiles' pins and the top's registers to that
# branch and put the tile pins 40 ps late. The gates leave the clock nets
# here and get trees of their own once the others stand.
set spare_gate_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_gate_* [$inst getName]] && [[$inst getMaster] getName] eq $spare_gate_cell} {
    set pin [$inst findITerm CLK]
    lappend spare_gate_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# tile branches
# A tree of the whole design gives the tiles their branches, and the top's
# registers then leave it: the builder balances them to the tiles' latest
# registers by their views, about 50 ps later than the trunk balance below
# wants them. What is left of that tree leaves the port under names of its
# own while the top's tree is built, and joins it again after.
set root_net [[$block findBTerm core_clk] getNet]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend cells $inst {*}[tree_cells [[$inst getFirstOutput] getNet]]
    }
  }
  return $cells
}

set top_sinks {}
foreach cell [concat [list ""] [tree_cells $root_net]] {
  set net [expr {$cell eq "" ? $root_net : [[$cell getFirstOutput] getNet]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] \
      && ![string match u_tile_cg* [$inst getName]]} {
      lappend top_sinks $iterm
    }
  }
}
foreach iterm $top_sinks {
  unset_dont_touch [[$iterm getInst] getName]
  $iterm disconnect
}
for {set removed 1} {$removed > 0} {} {
  set removed 0
  foreach cell [tree_cells $root_net] {
    set output [[$cell getFirstOutput] getNet]
    if {[llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
set tile_root ""
foreach cell [tree_cells $root_net] {
  if {[[$cell findITerm A] getNet] eq $root_net} {
    set tile_root $cell
  }
  $cell rename tile_[$cell getName]
  [[$cell getFirstOutput] getNet] rename tile_[[[$cell getFirstOutput] getNet] getName]
}
[$tile_root findITerm A] disconnect
foreach iterm $top_sinks {
  $iterm connect $root_net
}

# top's tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Each SRAM gets a leaf buffer of its own beside the leaf buffer whose
# registers lie nearest its clock pin, on the same parent net. Hung on the
# leaf net itself, three SRAMs' long clock wires delayed that leaf's
# registers by 60 ps.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

foreach {pin net_name} $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $pin connect $parent
  lassign [$leaf_buffer getLocation] x y
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock]
  puts [format "sram clock: %s behind %s on %s, nearest register %.1f um away" [[$pin getInst] getName] \
    [get_full_name $buffer] [$parent getName] [ord::dbu_to_microns $best_distance]]
}
check_sram_clocks $block

# tiles' tree back on the port
[$tile_root findITerm A] connect $root_net
foreach gate $root_gates {
  set_dont_touch [$gate getName]
}
detailed_placement

# spare gates below the root buffer of their clock, each with its own tree
set spare_nets {}
foreach {pin net} $spare_gate_pins {
  set root [$block findInst clkbuf_0_[$net getName]]
  set parent [expr {$root eq "NULL" ? $net : [[$root getFirstOutput] getNet]}]
  $pin connect $parent
  lappend spare_nets [[[[$pin getInst] findITerm GCLK] getNet] getName]
  puts "spare gate [[$pin getInst] getName] on [$parent getName]"
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets $spare_nets
detailed_placement

# port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk balance
# The builder left the tiles' clock pins up to 45 ps apart and the top's
# registers 30 ps earlier or later from one placement to the next, which
# moved the flat skew from 75 to 104 ps. Delay cells at the early tile pins
# and ahead of the top's own branches bring them to the latest tile.
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc tile_pins {} {
  lmap tile [get_cells -filter "ref_name == lra_tile" *] {get_pins [get_full_name $tile]/core_clk}
}

proc top_mean {} {
  set times {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $cell] && $cell ne "lra_tile"} {
      lappend times [arrival $pin]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The loads of the trunk that lead to the top's registers and to no tile
# gate. The delay cells go below the top's root buffer, whose net the stream
# branch leaves from.
proc top_branches {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_tile_cg* [$inst getName]] || [[$inst getMaster] getName] eq "lra_tile"} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {[$inst getName] eq "clkbuf_0_[$::root_net getName]" || [reaches_tile_gate $output]} {
        dict for {branch loads} [top_branches $output] {
          dict lappend found $branch {*}$loads
        }
        continue
      }
    }
    dict lappend found [$net getName] $iterm
  }
  return $found
}

proc reaches_tile_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_tile_cg* [$inst getName]]} {
      return 1
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [reaches_tile_gate [[$inst getFirstOutput] getNet]]} {
      return 1
    }
  }
  return 0
}

proc delay_loads {iterms name} {
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set driver [[[lindex $iterms 0] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex $iterms 0]
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $::trunk_delay_cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
}

# the tile's insertion at SS, from its views
set channel [open $::env(TILE_INSERTION)]
set tile_insertion [lindex [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}] 0]
close $channel
if {![string is double -strict $tile_insertion]} {
  error "trunk balance: no insertion in $::env(TILE_INSERTION)"
}
puts [format "trunk balance: tile insertion %.1f ps at SS from the views, lead %.1f ps" $tile_insertion $top_lead]

# The targets stay those of the tree as built, since each delay cell takes
# about 20 ps, more than the tolerance, and would otherwise raise them.
set latest [tcl::mathfunc::max {*}[lmap pin [tile_pins] {arrival $pin}]]
set target [expr {$latest + $tile_insertion - $top_lead}]
for {set round 0} {$round < $trunk_balance_rounds} {incr round} {
  set top [top_mean]
  set moved 0
  foreach pin [tile_pins] {
    if {[arrival $pin] < $latest - $trunk_tolerance} {
      set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm core_clk]
      delay_loads [list $iterm] tile_clock_delay
      incr moved
    }
  }
  if {$top < $target - $trunk_tolerance} {
    dict for {net iterms} [top_branches $root_net] {
      delay_loads $iterms top_clock_delay
      incr moved
    }
  }
  puts [format "trunk balance %d: latest tile pin %.1f ps, top registers %.1f ps against %.1f ps, %d delay cells" \
    $round $latest $top $target $moved]
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -scenes $corner
}

# stream branch
# The stream output registers leave the register tree for a branch of their
# own from the root buffer's net. Its stages drive long wires, whose delay
# grows about 1.5 times from FF to SS where a cell's doubles, so these
# registers can be clocked with the tile registers at FF and still ahead of
# them at SS. Their outputs then hold against the tiles' registers without
# delay cells on the outputs, which cost about twice as much at SS, and
# still meet design review S3 from the clock port.
fix_stream_outputs $block
detailed_placement
set stream_ports [get_ports $stream_outputs]
set stream_clock_pins [stream_clock_pins]
puts "stream branch: [llength $stream_clock_pins] registers"

proc add_stage {block cell name x y input} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# registers in strips from west to east, one leaf buffer a strip
# A group of registers far from the rest has a strip of its own, and the
# others share theirs evenly, since a leaf buffer with few registers is
# about 10 ps earlier than a full one.
set registers [lsort -real -index 1 [lmap pin $stream_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}]]
set groups {}
set group {}
foreach register $registers {
  if {[llength $group] > 0 && [lindex $register 1] - [lindex $group end 1] > $stream_leaf_width} {
    lappend groups $group
    set group {}
  }
  lappend group $register
}
lappend groups $group
set strips {}
foreach group $groups {
  set count [expr {([llength $group] + $stream_leaf_size - 1) / $stream_leaf_size}]
  for {set index 0} {$index < $count} {incr index} {
    lappend strips [lrange $group [expr {$index * [llength $group] / $count}] \
      [expr {($index + 1) * [llength $group] / $count - 1}]]
  }
}

# the branch from the root buffer's net through the given points
set root_buffer [$block findInst clkbuf_0_[$root_net getName]]
if {$root_buffer eq "NULL"} {
  error "no root buffer on [$root_net getName]"
}
set branch_net [[$root_buffer findITerm Y] getNet]
set index 0
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y [ord::dbu_to_microns [$clock_box yMin]]
foreach point $stream_branch_points {
  lassign $point dx dy
  set branch_net [add_stage $block $stream_branch_buffer stream_clock_[incr index] \
    [expr {$clock_x + $dx}] [expr {$clock_y + $dy}] $branch_net]
}

set index 0
foreach strip $strips {
  set x [expr {[tcl::mathop::+ {*}[lmap register $strip {lindex $register 1}]] / [llength $strip]}]
  set y [expr {[tcl::mathop::+ {*}[lmap register $strip {lindex $register 2}]] / [llength $strip]}]
  set leaf_cell [lindex $stream_leaf_buffers end]
  foreach {size cell} $stream_leaf_buffers {
    if {[llength $strip] <= $size} {
      set leaf_cell $cell
      break
    }
  }
  set leaf_net [add_stage $block $leaf_cell stream_clock_leaf_[incr index] $x $y $branch_net]
  foreach register $strip {
    set iterm [lindex $register 0]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    # a leaf buffer of the tree that has lost every register goes
    set loads [llength [lmap load [$old_net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads == 0} {
      odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

# Delay cells at the head of the branch set the registers' arrival. This
# stage puts in the count of the settings, and the route stage sets it again
# on the extracted wires, since the placement estimate here puts the long
# branch wires about 30 ps late at SS.
detailed_placement
estimate_parasitics -placement
for {set count 0} {1} {incr count} {
  lassign [stream_figures $stream_clock_pins $stream_ports] hold s3
  puts [format "stream branch, %d delay cells: outputs hold %.1f ps at FF, setup %.1f ps at SS" $count $hold $s3]
  if {$count == $stream_delay_cells} {
    break
  }
  add_stream_delay $block
  detailed_placement
  estimate_parasitics -placement
}

# chains by clock leaf
source flow/unit_scan_order.tcl
estimate_parasitics -placement
split_stream_scan_loads $block

# spares held from here on
source flow/spare_marks.tcl
mark_spares

# setup at SS, then hold at FF with the scan paths, which the free scan_en leaves timed
hook before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $timing_corners {
  puts [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_design_area

write_db $build/cts.odb
write_def $build/cts.def

# netlist and placement parasitics for flat timing of this stage
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/cts.v
estimate_parasitics -placement -spef_file $build/cts.spef
