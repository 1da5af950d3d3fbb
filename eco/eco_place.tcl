source $::env(SETTINGS)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
source flow/hook.tcl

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
read_def $::env(START_DEF)
set block [ord::get_db_block]

# start cells and their placement status
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# patch
set new_cells {}
set changed_nets {}
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::changed_nets $name 1
  return $net
}
proc eco_cell {name master pins} {
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend ::new_cells $inst
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  dict set ::changed_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_net $net]
}
source $::env(PATCH)

# Each new cell starts at the mean of the start cells that it connects. The
# fill gives way for the legalizer, and comes back where no new cell stands.
proc start_point {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[dict exists $::start_status [$owner getName]]} {
        set box [$owner getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}
foreach inst $new_cells {
  lassign [start_point $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set start_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "patch: [llength $new_cells] cells, [dict size $changed_nets] nets"

# legalize the new cells with every start cell locked
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# one round of repair on the new cells and their nets alone
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_touch [get_nets *]
foreach name [dict keys $changed_nets] {
  if {![dict exists $start_nets $name]} {
    unset_dont_touch [get_nets $name]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
estimate_parasitics -placement
proc report_patch {label} {
  foreach corner $::timing_corners {
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner [worst_slack -max -scene $corner] \
      [worst_slack -min -scene $corner]]
  }
}
report_patch "before repair"
if {$::env(ECO_REPAIR)} {
  hook before_repair
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  report_patch "after repair"
}

# cells that repair added take the patch's prefix too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && ![string match eco_* $name]} {
    $inst rename eco_$name
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] && ![string match eco_* $name]} {
    $net rename eco_$name
  }
}

# start cells back to their own status, and fill in the gaps
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_kept 0
set fill_removed 0
foreach fill $start_fill {
  lassign $fill name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [dict get $start_status $name]
    incr fill_kept
  } else {
    incr fill_removed
  }
}
puts "fill: $fill_kept kept, $fill_removed removed"
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement

# nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_status [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched || [dict exists $changed_nets [$net getName]]} {
    lappend changed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set out [open $build/changed_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
puts "patch: [llength $changed] nets to route"
write_def $build/eco_placed.def
