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
read_def $build/eco_routed.def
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
