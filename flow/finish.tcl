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

read_db $build/route.odb

# fill every row, since the rule deck wants the rows whole
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v

# timing on extracted wires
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

# Hold at outputs that a level reports against another reference in a
# session of its own (summary_outputs_apart, a pattern of port names) is left out of this summary's
# hold for paths from registers; the other paths to them stay in.
proc apart {path_end} {
  if {![info exists ::summary_outputs_apart]} {
    return 0
  }
  set end [get_property $path_end endpoint]
  expr {[get_property $end is_port] && [regexp $::summary_outputs_apart [get_full_name $end]]
    && ![get_property [get_property $path_end startpoint] is_port]}
}

proc worst_hold {corner} {
  if {![info exists ::summary_outputs_apart]} {
    return [worst_slack -min -scene $corner]
  }
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {![apart $path_end]} {
      return [get_property $path_end slack]
    }
  }
  error "final summary: no hold path at $corner outside the outputs reported apart"
}

proc hold_tns {corner} {
  if {![info exists ::summary_outputs_apart]} {
    return [total_negative_slack -min -scene $corner]
  }
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    if {![apart $path_end]} {
      set total [expr {$total + [get_property $path_end slack]}]
    }
  }
  return $total
}

set summary [open $reports/final_summary.txt w]
foreach corner $timing_corners {
  puts $summary [format "%s setup_worst_ps      %.1f" $corner [worst_slack -max -scene $corner]]
  puts $summary [format "%s setup_tns_ps        %.1f" $corner [total_negative_slack -max -scene $corner]]
  puts $summary [format "%s hold_worst_ps       %.1f" $corner [worst_hold $corner]]
  puts $summary [format "%s hold_tns_ps         %.1f" $corner [hold_tns $corner]]
}
close $summary
puts [exec cat $reports/final_summary.txt]

foreach corner $timing_corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
