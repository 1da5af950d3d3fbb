source flow/asap7.tcl
source flow/unit_settings.tcl
set build $::env(BUILD)
set views $::env(VIEWS)
file mkdir $views

read_db $build/final.odb

# A driving cell on the ports would be counted into every arc of the timing
# model, so the views are written from the constraints without it. The scan
# enables are left free, as in the flow, so that the shift paths get arcs.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner ne "SS"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# every supply pin of the block, on its strap layer
set channel [open $views/$design.lef]
set abstract [read $channel]
close $channel
set supplies 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set pin [$bterm getName]
  if {![regexp "PIN $pin\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER $supply_pin_layer ;" $abstract]} {
    error "the abstract lacks supply pin $pin on $supply_pin_layer"
  }
  incr supplies
}
if {$supplies < 2} {
  error "the block has $supplies supply pins"
}
puts "abstract: $supplies supply pins on $supply_pin_layer"
