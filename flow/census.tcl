read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# a layout stage from its DEF, synthesis from its netlist
if {[info exists ::env(NETLIST)]} {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  set source $::env(NETLIST)
} else {
  read_def $::env(DEF)
  set source $::env(DEF)
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# names that the layout steps give the cells they insert, the stream gates'
# copies for their ports and a handshake's rewritten reset gate among the
# port cells
set inserted_names {
  clock {^clkbuf_ ^tile_clkbuf_ ^sram_clock[0-9]+$ ^tile_clock_delay[0-9]+$ ^top_clock_delay[0-9]+$ ^stream_clock_ ^branch_delay[0-9]+$}
  hold {^hold[0-9]+$ ^stream_scan[0-9]+$ ^reset_pad[0-9]+$}
  port {^input[0-9]+$ ^output[0-9]+$ ^_[0-9]+__port$ ^rebuffer[0-9]+_port$ ^_[0-9]+__nor$ ^_[0-9]+__reset_inverter$}
  repair {^rebuffer[0-9]+$ ^max_length[0-9]+$ ^load_slew[0-9]+$}
  rebuilt {^remap[0-9]+$}
  eco {^eco_}
}

# Repair buffers are grouped by the net that they split, first match wins.
# A driver pattern is matched against the first driver that repair did not
# insert and the buffers and inverters of synthesis ahead of it. A load
# pattern must match one of the pins that the net finally reaches, an only
# pattern every one of them.
set net_groups(lra_unit) {
  {scan_en tree} driver {^scan_en$}
  {test_mode tree} driver {^test_mode$}
  {core reset tree} driver {^core_rst_n$|^u_core_rst_sync\.}
  {ring reset tree} driver {^ring_rst_n$|^u_ring\.u_(ring|core)_reset\.}
  {tile results to the drain} driver {^u_tile[0-7]/out_}
  {tile Ax and credits} driver {^u_tile[0-7]/(ax_|adp_credit)}
  {activation arms, repeaters to tiles} load {^u_tile[0-7]/act_}
  {activation arms, column to repeaters} load {^u_bcast_(west|east)\.act_}
  {weight bus, repeaters to tiles} load {^u_tile[0-7]/wgt_}
  {weight bus, column to repeaters} load {^u_bcast_(west|east)\.weight_}
  {adapter bus} load {^u_tile[0-7]/adp_}
  {job settings to the tiles} load {^u_tile[0-7]/cfg_}
  {drain to the result bank} load {^u_res_ram\.}
  {SRAM read data} driver {^u_[a-z]+_ram[0-9]?\.u_mem/}
  {scan chains} only {/SI$|^u_tile[0-7]/scan_in\[|^scan_out\[}
}
set net_groups(lra_tile) {
  {scan_en tree} driver {^scan_en$}
  {test_mode tree} driver {^test_mode$}
  {reset} driver {^core_rst_n$|^rst_n\$}
  {activation in} driver {^act_}
  {weight in} driver {^wgt_}
  {adapter in} driver {^adp_}
  {job settings in} driver {^cfg_}
  {results and Ax out} load {^(out_|ax_|adp_credit)}
  {scan chains} only {/SI$|^scan_out\[}
}

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc short_name {master} {
  regsub {_ASAP7_75t} [$master getName] ""
}

# classes
set classes {logic rebuilt tie flop gate clock hold port repair eco spare unclassified tap endcap fill decap tile sram}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set masters($class) {}
}
set unclassified {}
set repair_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [$inst getName]
  if {[$master isBlock]} {
    set class [expr {$cell eq "lra_tile" ? "tile" : "sram"}]
  } elseif {$type eq "CORE_SPACER"} {
    set class [expr {[string match DECAP* $cell] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class [expr {[string match PHY_EDGE_ROW_* $name] ? "endcap" : "tap"}]
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    set class flop
  } elseif {[string match ICG* $cell]} {
    set class gate
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class tie
  } else {
    set class ""
    foreach {inserted patterns} $inserted_names {
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          set class $inserted
        }
      }
    }
    if {$class eq "" && [regexp {^_[0-9]+_$|\$} $name]} {
      set class logic
    }
    if {$class eq ""} {
      set class unclassified
      lappend unclassified $name
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + [area_of $master]}]
  if {$class in {clock hold port repair}} {
    set kind($inst) $class
  }
  if {$class in {clock hold port repair spare}} {
    dict incr masters($class) [short_name $master]
  }
  if {$class eq "repair"} {
    lappend repair_buffers $inst
  }
}

# repair buffers by the step that named them
set repair_count {}
set repair_area {}
foreach inst $repair_buffers {
  regexp {^[a-z_]+} [$inst getName] prefix
  dict incr repair_count $prefix
  dict set repair_area $prefix [expr {([dict exists $repair_area $prefix] ? [dict get $repair_area $prefix] : 0.0) \
    + [area_of [$inst getMaster]]}]
}

proc pin_location {iterm} {
  if {![[$iterm getInst] isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  expr {$found ? [list $x $y] : {}}
}

proc port_location {bterm} {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# the driver of a net as {name location instance}, the instance empty for a port
proc driver_of {net} {
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    set inst [$output getInst]
    return [list "[$inst getName]/[[$output getMTerm] getName]" [pin_location $output] $inst]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] [port_location $bterm] ""]
    }
  }
  return [list "undriven [$net getName]" {} ""]
}

proc inserted {inst} {
  expr {$inst ne "" && [info exists ::kind($inst)] && $::kind($inst) in {repair hold port}}
}

proc manhattan {from to} {
  if {$from eq {} || $to eq {}} {
    return 0.0
  }
  expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($::dbu)}
}

# the pins that a net reaches through inserted buffers, each with the repair
# buffers on its path and the length of the path from stage to stage
proc loads_of {net from repairs wire} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set location [pin_location $iterm]
    set length [expr {$wire + [manhattan $from $location]}]
    if {[inserted $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet] [pin_location $output] \
          [expr {$repairs + ($::kind($inst) eq "repair")}] $length]
      }
    } else {
      lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $location $repairs $length]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set location [port_location $bterm]
      lappend loads [list [$bterm getName] $location $repairs [expr {$wire + [manhattan $from $location]}]]
    }
  }
  return $loads
}

# original net of each repair buffer
set buffers_of {}
foreach inst $repair_buffers {
  set net [[input_of $inst] getNet]
  while {1} {
    set up [lindex [driver_of $net] 2]
    if {![inserted $up]} {
      break
    }
    set net [[input_of $up] getNet]
  }
  dict lappend buffers_of [$net getName] $inst
  set root_net([$net getName]) $net
}

# group of each original net
set group_names [concat [lmap {name rule pattern} $net_groups($design) {set name}] other]
foreach group $group_names {
  set group_nets($group) 0
  set group_count($group) 0
  set group_area($group) 0.0
  set group_masters($group) {}
  set group_chain($group) {0 0.0}
  set group_far($group) {0.0 0}
}
dict for {net_name members} $buffers_of {
  set net $root_net($net_name)
  lassign [driver_of $net] driver_name driver_location up
  set drivers [list $driver_name]
  for {set depth 0} {$depth < 4 && $up ne "" && [regexp {^(BUF|INV|CKINV)} [[$up getMaster] getName]]} {incr depth} {
    set input [input_of $up]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    lassign [driver_of [$input getNet]] name location up
    lappend drivers $name
  }
  set loads [loads_of $net $driver_location 0 0.0]

  set group other
  set load_pins [lmap load $loads {lindex $load 0}]
  foreach {name rule pattern} $net_groups($design) {
    if {$rule eq "driver"} {
      set found [expr {[lsearch -regexp $drivers $pattern] >= 0}]
    } elseif {$rule eq "load"} {
      set found [expr {[lsearch -regexp $load_pins $pattern] >= 0}]
    } else {
      set found [expr {[llength $load_pins] > 0 && [lsearch -regexp -not $load_pins $pattern] < 0}]
    }
    if {$found} {
      set group $name
      break
    }
  }

  incr group_nets($group)
  foreach inst $members {
    incr group_count($group)
    set group_area($group) [expr {$group_area($group) + [area_of [$inst getMaster]]}]
    dict incr group_masters($group) [short_name [$inst getMaster]]
  }
  foreach load $loads {
    lassign $load name location repairs wire
    lassign $group_chain($group) chain chain_wire
    if {$repairs > $chain || ($repairs == $chain && $wire > $chain_wire)} {
      set group_chain($group) [list $repairs $wire]
    }
    set distance [manhattan $driver_location $location]
    if {$distance > [lindex $group_far($group) 0]} {
      set group_far($group) [list $distance $repairs]
    }
  }
}

# table
set labels {
  logic {logic from synthesis}
  rebuilt {logic rebuilt by setup repair}
  tie {tie cells}
  flop {flip-flops}
  gate {clock gates}
  clock {clock tree}
  hold {hold buffers}
  port {port buffers}
  repair {repair buffers}
  eco {cells of an ECO patch}
  spare {spare cells}
  unclassified {unclassified}
}
set out [open $::env(CENSUS) w]
puts $out "Cell census of $design from $source"
puts $out ""
puts $out [format "%-34s %9s %12s" class cells "area (um2)"]
set placed 0
set placed_area 0.0
dict for {class label} $labels {
  puts $out [format "%-34s %9d %12.2f" $label $count($class) $area($class)]
  incr placed $count($class)
  set placed_area [expr {$placed_area + $area($class)}]
}
puts $out [format "%-34s %9d %12.2f" {placed cells} $placed $placed_area]
puts $out ""
foreach {class label} {tap taps endcap {end caps} fill fill decap decap tile tiles sram SRAMs} {
  puts $out [format "%-34s %9d %12.2f" $label $count($class) $area($class)]
}
puts $out ""
puts $out "Placed cells are all instances but taps, end caps, fill, decap, tiles and SRAMs."

puts $out ""
puts $out [format "%-34s %9s %12s" {repair buffers by name} cells "area (um2)"]
dict for {prefix number} $repair_count {
  puts $out [format "%-34s %9d %12.2f" "${prefix}*" $number [dict get $repair_area $prefix]]
}

puts $out ""
puts $out [format "%-38s %5s %7s %9s %5s %8s %8s %5s %8s" {repair buffers by net group} nets buffers \
  "area um2" chain "chain um" "far um" "on it" "um/stage"]
foreach group $group_names {
  lassign $group_chain($group) chain chain_wire
  lassign $group_far($group) far on_path
  puts $out [format "%-38s %5d %7d %9.2f %5d %8.1f %8.1f %5d %8.1f" $group $group_nets($group) \
    $group_count($group) $group_area($group) $chain $chain_wire $far $on_path [expr {$far / ($on_path + 1)}]]
}
puts $out ""
puts $out "Chain counts the repair buffers on the longest path from the original driver to a load, and"
puts $out "chain um is that path's length from stage to stage. Far is the Manhattan distance from the"
puts $out "driver to the farthest load, on it the repair buffers on the path to that load, and um/stage"
puts $out "that distance over the stages of the path."

puts $out ""
puts $out "masters of the repair buffers by net group"
foreach group $group_names {
  if {$group_count($group) > 0} {
    set list [lsort -stride 2 -index 1 -integer -decreasing $group_masters($group)]
    puts $out "  $group: [join [lmap {cell number} $list {format "%s %d" $cell $number}] {, }]"
  }
}
puts $out ""
puts $out "masters of the inserted cells by class"
foreach class {clock hold port repair spare} {
  if {$count($class) == 0} {
    continue
  }
  set list [lsort -stride 2 -index 1 -integer -decreasing $masters($class)]
  puts $out "  [dict get $labels $class]: [join [lmap {cell number} $list {format "%s %d" $cell $number}] {, }]"
}
close $out

if {[llength $unclassified] > 0} {
  error "[llength $unclassified] cells fit no class, such as [lrange $unclassified 0 4]"
}
