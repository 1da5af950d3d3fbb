set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# standard cells (rvt before lvt), then macros and hardened blocks
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 and the falling-edge flops have no scan twin, so every flop of the
# netlist can become SDFH after the floorplan. The x1p and xp sizes crowd the
# pins, as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL*}

# registers as written, for the register checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules are found in their own files under the library folders
set options [list -top $::env(SYNTH_TOP)]
foreach folder $::env(SYNTH_LIBRARY_DIRS) {
  lappend options -library_dir $folder
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options $::env(SYNTH_SOURCES)

set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
