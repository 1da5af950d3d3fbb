source flow/asap7.tcl
source flow/tile_settings.tcl
set build $::env(BUILD)

read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
hook after_sdc

# outline
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# scan flops
source flow/scan_swap.tcl

# clock pin at the middle of the port edge
set die [ord::get_die_area]
set middle [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
place_pin -pin_name $clock_pin -layer M5 -location [list $middle [lindex $die 1]] -force_to_die_boundary

# pin groups in edge order
set lane_groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports {}
  foreach {bus bits} $lane_buses {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend ports "$bus\[[expr {$lane * $bits + $bit}]\]"
    }
  }
  lappend lane_groups $ports
}

set adapter {}
set middle_band {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq $clock_pin || [lsearch -exact [join $lane_groups] $name] >= 0} {
    continue
  }
  set is_adapter 0
  foreach pattern $adapter_ports {
    if {[string match $pattern $name]} {
      set is_adapter 1
    }
  }
  if {$is_adapter} {
    lappend adapter $name
  } else {
    lappend middle_band $name
  }
}

set half [expr {$lanes / 2}]
set groups [concat [lrange $lane_groups 0 [expr {$half - 1}]] [list $middle_band] \
  [lrange $lane_groups $half end] [list $adapter]]

# each group gets a stretch of the edge in proportion to its pins
set total [llength [concat {*}$groups]]
set start [expr {[lindex $die 0] + $pin_corner_space}]
set length [expr {[lindex $die 2] - [lindex $die 0] - 2 * $pin_corner_space}]
foreach ports $groups {
  if {[llength $ports] == 0} {
    continue
  }
  set end [expr {$start + $length * [llength $ports] / double($total)}]
  set region [format "%s:%.3f-%.3f" $pin_edge $start $end]
  set_io_pin_constraint -region $region -pin_names $ports
  if {[lsearch -exact $lane_groups $ports] >= 0} {
    set_io_pin_constraint -group -order -pin_names $ports
  }
  set start $end
}

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_space
hook after_floorplan

write_db $build/floorplan.odb
write_def $build/floorplan.def
