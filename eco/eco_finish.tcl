source $::env(SETTINGS)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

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

# The patched layout is the base's own database with the changes of the
# routed DEF applied, because a level read back from DEF extracts with more
# via resistance at its pins, some 3.5 ps more clock insertion on the tile.
read_db $::env(START_DB)
set block [ord::get_db_block]
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
proc eco_remove {name} {
  odb::dbInst_destroy [find_inst $name]
}
proc eco_place {name master x y orient status} {
  set cell [[ord::get_db] findMaster $master]
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $::block $cell $name]
  } elseif {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster $cell
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
proc eco_net {name pins} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  foreach {inst pin} $pins {
    set iterm [[find_inst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
proc eco_wire {name paths} {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tech [[ord::get_db] getTech]
  foreach path $paths {
    $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        point {
          $encoder addPoint {*}[lrange $item 1 end]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 end]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            $encoder addVia [$::block findVia [lindex $item 1]]
          }
        }
      }
    }
  }
  $encoder end
}
source $build/changes.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v

# timing on extracted wires; the rules have one corner, so one SPEF serves all
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/final.spef
}

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

set summary [open $reports/final_summary.txt w]
foreach corner $timing_corners {
  puts $summary [format "%s setup_worst_ps      %.1f" $corner [worst_slack -max -scene $corner]]
  puts $summary [format "%s setup_tns_ps        %.1f" $corner [total_negative_slack -max -scene $corner]]
  puts $summary [format "%s hold_worst_ps       %.1f" $corner [worst_slack -min -scene $corner]]
  puts $summary [format "%s hold_tns_ps         %.1f" $corner [total_negative_slack -min -scene $corner]]
}
close $summary
puts [exec cat $reports/final_summary.txt]

# the patch's endpoints
set endpoints [open $reports/eco_endpoints.txt w]
foreach pattern $::env(REPORT_PINS) {
  foreach pin [get_pins $pattern] {
    foreach corner $timing_corners {
      foreach delay {max min} {
        set path [find_timing_paths -to $pin -path_delay $delay -scene $corner]
        if {$path ne ""} {
          puts $endpoints [format "%s %s %s %.1f" [get_full_name $pin] $corner $delay [get_property $path slack]]
        }
      }
    }
  }
}
close $endpoints
