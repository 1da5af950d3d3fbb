source flow/asap7.tcl
source flow/tile_settings.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
set views $build/views
file mkdir $views

read_db $build/$stage.odb

# A driving cell on the ports would be counted into every arc of the timing
# model, so the views are written from the constraints without it.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
