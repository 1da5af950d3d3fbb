source flow/asap7.tcl
source flow/tile_settings.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
set reports $build/reports
file mkdir $reports

read_db $build/$stage.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# area and cells
report_cell_usage -verbose > $reports/${stage}_cells.txt

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "stage               %s" $stage]
puts $summary [format "cells               %d" $cells]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "core_area_um2       %.1f" $core_area]
puts $summary [format "utilization_pct     %.1f" [expr {100.0 * $cell_area / $core_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "cells_%-13s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "setup_wns_ps        %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "setup_tns_ps        %.1f" [total_negative_slack -max]]
puts $summary [format "setup_worst_ps      %.1f" [worst_slack -max]]
puts $summary [format "hold_worst_ps       %.1f" [worst_slack -min]]

# functional mode, where scan_en and test_mode are held at 0
read_sdc $::env(FUNC_SDC)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_func_setup_paths.txt
puts $summary [format "func_setup_worst_ps %.1f" [worst_slack -max]]
puts $summary [format "func_setup_tns_ps   %.1f" [total_negative_slack -max]]
close $summary
puts [exec cat $reports/${stage}_summary.txt]
