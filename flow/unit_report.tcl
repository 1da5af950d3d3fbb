source flow/asap7.tcl
source flow/unit_settings.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
set reports $build/reports
file mkdir $reports

read_db $build/$stage.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# paths into and out of the tiles
foreach direction {to from} {
  set pins [get_pins -of_objects [get_cells u_tile*] -filter [expr {
    $direction eq "to" ? "direction == input" : "direction == output"}]]
  report_checks -path_delay max -$direction $pins -group_path_count 5 -digits 1 \
    > $reports/${stage}_tile_${direction}_paths.txt
}

# floorplan
set block [ord::get_db_block]
set placement [open $reports/${stage}_macros.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $placement [format "%-24s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $placement

# area and cells
report_cell_usage -verbose > $reports/${stage}_cells.txt

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set block_area 0.0
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "stage               %s" $stage]
puts $summary [format "core_um             %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "cells               %d" $cells]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "macro_area_um2      %.1f" $block_area]
puts $summary [format "core_area_um2       %.1f" $core_area]
puts $summary [format "utilization_pct     %.1f" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "cells_%-13s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "setup_wns_ps        %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "setup_tns_ps        %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_ps       %.1f" [worst_slack -min]]
close $summary
puts [exec cat $reports/${stage}_summary.txt]

# congestion
# The global route is a reading only and is not saved. Its congestion table
# goes to the log.
global_route -allow_congestion -verbose
