# Hold of the stream outputs at FF against flat timing's reference, in a
# session of FF alone, on the final layout and its extracted wires. Flat
# timing references the outputs to the register clock pin nearest the mean
# arrival over every register of the unit, tiles included, and requires the
# data after that pin's late arrival plus the hold uncertainty. Here each
# tile's registers count at their clock pin's late arrival plus the tile's
# insertion at FF from its views.
source flow/asap7.tcl
source flow/unit_settings.tcl
source flow/unit_stream.tcl
set build $::env(BUILD)
set stage $::env(STAGE)

read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef

set scene [[lindex [sta::scenes] 0] name]
set stream_scene $scene
lassign [flat_reference $scene $corner] reference early tiles tile_registers tile_insertion top_registers

set out [open $build/reports/${stage}_stream_outputs.txt w]
puts $out "Stream outputs' hold at $corner against flat timing's reference, $stage layout"
puts $out [format "reference: %.1f ps late clock arrival, mean of %d tiles x %d registers at pin + %.1f ps and %d top registers" \
  $reference $tiles $tile_registers $tile_insertion $top_registers]
puts $out [format "required: reference + %.1f ps hold uncertainty" $flat_hold_uncertainty]
puts $out ""
puts $out [format "%-14s %10s %10s  %s" port "arrival" "slack" startpoint]
set worst 1e9
set ports 0
foreach port [get_ports $stream_outputs] {
  set ends [find_timing_paths -from [all_registers -clock_pins] -to $port -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "stream report: no register path to [get_full_name $port]"
  }
  set path_end [lindex $ends 0]
  set arrival [get_property $path_end arrival]
  set slack [expr {$arrival - $reference - $flat_hold_uncertainty}]
  set worst [expr {min($worst, $slack)}]
  incr ports
  puts $out [format "%-14s %10.1f %10.1f  %s" [get_full_name $port] $arrival $slack \
    [get_full_name [get_property $path_end startpoint]]]
}

# the handshakes from core_rst_n against flat timing's requirement
set requirement [expr {$reference - $early + $flat_hold_uncertainty}]
puts $out ""
puts $out [format "from core_rst_n, required: %.1f ps of delay (the reference's early-to-late spread %.1f ps and the uncertainty)" \
  $requirement [expr {$reference - $early}]]
foreach name $handshake_outputs {
  set delay [reset_path_delay [get_ports $name]]
  set slack [expr {$delay - $requirement}]
  set worst [expr {min($worst, $slack)}]
  puts $out [format "%-14s %10.1f %10.1f  core_rst_n" $name $delay $slack]
}
puts $out ""
puts $out [format "worst %.1f ps over %d outputs and %d handshakes from core_rst_n" $worst $ports [llength $handshake_outputs]]
close $out

# the figure beside the other stages' in the final summary
set summary [open $build/reports/${stage}_summary.txt a]
puts $summary [format "%s stream_hold_flat_ps  %.1f" $corner $worst]
close $summary
puts [format "stream report: worst hold %.1f ps at %s over %d outputs against a reference of %.1f ps" \
  $worst $corner $ports $reference]
