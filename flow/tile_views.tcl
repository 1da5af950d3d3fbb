source flow/asap7.tcl
source flow/tile_settings.tcl
set build $::env(BUILD)
set views $build/views
file mkdir $views

read_db $build/$::env(STAGE).odb

# A driving cell on the ports would be counted into every arc of the timing
# model, so the views are written from the constraints without it.
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
