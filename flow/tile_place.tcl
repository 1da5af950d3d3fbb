source flow/asap7.tcl
source flow/tile_settings.tcl
set build $::env(BUILD)

read_db $build/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
hook after_sdc

global_placement -timing_driven -density $place_density

# spare cells, scan chains by location, then the buffers that ports and the scan enable need
source flow/spare_marks.tcl
source flow/spares.tcl
source flow/scan_stitch.tcl
estimate_parasitics -placement
hook before_repair
buffer_ports
mark_spares
repair_design
hook after_repair

detailed_placement
check_placement
clear_spare_marks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# untimed paths and loose supplies stop the flow here
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
  error "the constraints leave paths untimed"
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $tap_cell $build/place.v
