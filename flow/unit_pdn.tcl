source flow/asap7.tcl
source flow/unit_settings.tcl
set build $::env(BUILD)

read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and the M5 and M6 straps serve the top's own cells. M7 crosses the
# tiles, whose supply pins are their M6 straps, and M8 and M9 bring the
# supply from the pins on M9. At a 10.8-um pitch the M5 and M6 straps and
# the rails between them took most of the static drop in the column's dense
# logic, so those two layers have twice as many straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 2.7
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# row ends at the SRAMs
# A row end beside an SRAM that lies more than half a pitch from the nearest
# M5 pair of its row gets a pair of its own just inside the row. Without it
# the end of the rails hangs on a single via stack, up to 5 um away in the
# channels beside the adapter SRAMs, where two clock buffers set the worst
# drop of the top.
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set block [ord::get_db_block]
set core_x [um [[$block getCoreArea] xMin]]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set end_pairs {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_west [um [$box xMin]]
  set row_east [um [$box xMax]]
  set row_y [um [$box yMin]]
  foreach {end side} [list $row_west west $row_east east] {
    set beside_sram 0
    foreach sram $sram_boxes {
      lassign $sram west south east north
      set face [expr {$side eq "west" ? $east : $west}]
      if {abs($end - $face) < $macro_halo + 0.1 && $row_y >= $south && $row_y < $north} {
        set beside_sram 1
      }
    }
    if {!$beside_sram} {
      continue
    }
    set reach [expr {$row_east - $row_west}]
    for {set strap [expr {$core_x + $m5_offset}]} {$strap < $row_east} {set strap [expr {$strap + $m5_pitch}]} {
      set centre [expr {$strap + ($pair_width - $m5_width) / 2}]
      if {$centre > $row_west} {
        set reach [expr {min($reach, abs($centre - $end))}]
      }
    }
    if {$reach > $m5_pitch / 2} {
      set first [expr {$side eq "west" ? $end + 0.1 : $end - $pair_width + 0.02}]
      dict set end_pairs [format %.3f $first] 1
    }
  }
}
foreach first [dict keys $end_pairs] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$first - $core_x}] -number_of_straps 1
}
puts "M5 pairs at row ends beside the SRAMs: [lsort -real [dict keys $end_pairs]]"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generator's default via arrays put the V6 and V8 cuts closer than the
# rules allow, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tile grid
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {lra_tile} -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The SRAMs' supply pins are M4 bars across the whole macro. M5 straps over
# each macro join them to the core grid's M6 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
hook after_pdn

write_db $build/pdn.odb
write_def $build/pdn.def
