source flow/asap7.tcl
source flow/unit_settings.tcl
set build $::env(BUILD)

read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
hook after_sdc

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# the one macro inside an SRAM wrapper, whatever the hierarchy separator
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# The placer moves each macro onto the routing tracks, by less than a track,
# so that the router can reach the SRAMs' M4 pins and the tiles' pins.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# outline from the synthesized areas
# Cells, SRAMs and tile outlines set the core at 54% and 3:1. The central
# column and the spine take what the tile rows leave.
set row_height 0.270
set site_width 0.054
set tiles {}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set area [expr {$area + [width_of $inst] * [height_of $inst]}]
  if {[[$inst getMaster] getName] eq "lra_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "expected eight lra_tile instances, found [llength $tiles]"
}
set tile_width [width_of [lindex $tiles 0]]
set tile_height [height_of [lindex $tiles 0]]

set core_height [snap [expr {sqrt($area / $utilization / $aspect_ratio)}] [expr {2 * $row_height}]]
set core_width [snap [expr {$aspect_ratio * $core_height}] $site_width]
if {[info exists core_outline]} {
  puts [format "outline: %.3f x %.3f um from this synthesis, the fixed %.3f x %.3f um kept" \
    $core_width $core_height {*}$core_outline]
  lassign $core_outline core_width core_height
}
set pair_channel [snap $pair_channel $site_width]
set column_width [expr {$core_width - 4 * $tile_width - 2 * $pair_channel}]
puts [format "outline: %.1f um2 placed, core %.3f x %.3f um, tile %.3f x %.3f um, column %.3f um, spine %.3f um" \
  $area $core_width $core_height $tile_width $tile_height $column_width \
  [expr {$core_height - 2 * $tile_height}]]

# A margin around the core keeps rails and straps off the die edge, so
# that the only supply pins are the M9 straps.
set margin [snap $core_space $row_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
source flow/scan_swap.tcl

# tiles
# Tiles 0 to 3 form the north row from west to east with their ports facing
# south, tiles 4 to 7 the mirrored south row. The central column splits each
# row into two pairs.
set west $margin
set south $margin
set north [expr {$margin + $core_height}]
set column_west [expr {$west + 2 * $tile_width + $pair_channel}]
set column_east [expr {$column_west + $column_width}]
set slots [list $west [expr {$west + $tile_width + $pair_channel}] $column_east \
  [expr {$column_east + $tile_width + $pair_channel}]]
set north_y [expr {$south + [snap [expr {$core_height - $tile_height}] $row_height]}]
foreach inst $tiles {
  regexp {u_tile([0-7])$} [$inst getName] -> index
  set x [lindex $slots [expr {$index % 4}]]
  if {$index < 4} {
    place_at $inst $x $north_y R0
  } else {
    place_at $inst $x $south MX
  }
}

# north band
# The activation and weight banks stand against the north edge with their
# read-data pins at the bottom, within the spine. The activation banks face a
# shared centre channel and each weight bank faces the channel beside its
# activation bank. In MY a bank has its pins on the east edge.
set act0 [find_macro u_act_ram0]
set act1 [find_macro u_act_ram1]
set wgt0 [find_macro u_wgt_ram0]
set wgt1 [find_macro u_wgt_ram1]
set edge_gap [snap $edge_gap $site_width]
set free [expr {$column_width - 2 * $edge_gap - 2 * [width_of $act0] - 2 * [width_of $wgt0]}]
if {$free < 24.0} {
  error [format "a column of %.1f um leaves %.1f um of channels in the north band" $column_width $free]
}
set side_channel [snap [expr {$free / 4}] $site_width]
set centre_channel [expr {$free - 2 * $side_channel}]
set band_y [expr {$south + [snap [expr {$core_height - [height_of $act0]}] $row_height]}]

set x [expr {$column_west + $edge_gap}]
place_at $wgt0 $x $band_y MY
set x [expr {$x + [width_of $wgt0] + $side_channel}]
place_at $act0 $x $band_y MY
set x [expr {$x + [width_of $act0] + $centre_channel}]
place_at $act1 $x $band_y R0
set x [expr {$x + [width_of $act1] + $side_channel}]
place_at $wgt1 $x $band_y R0

# south band
# The adapter and weight-scale stacks on the west side and the result and
# activation-scale banks on the east side face the fill and drain logic
# between them, next to the south edge.
set adp0 [find_macro u_adp_ram0]
set adp1 [find_macro u_adp_ram1]
set wsc0 [find_macro u_wsc_ram0]
set wsc1 [find_macro u_wsc_ram1]
set res [find_macro u_res_ram]
set asc [find_macro u_asc_ram]
set stack_y [expr {$south + [snap [expr {[height_of $adp0] + $row_height - 0.001}] $row_height]}]
set band_top [expr {2 * $stack_y - $south}]

set x [expr {$column_west + $edge_gap}]
place_at $adp0 $x $south MY
place_at $adp1 $x $stack_y MY
set x [expr {$x + [width_of $adp0] + $side_channel}]
place_at $wsc0 $x $south MY
place_at $wsc1 $x $stack_y MY
set logic_west [expr {$x + [width_of $wsc0]}]

set res_west [expr {$column_east - $edge_gap - [width_of $res]}]
place_at $res $res_west $south R0
set x [expr {$res_west - $side_channel - [width_of $asc]}]
place_at $asc $x [expr {$band_top - [height_of $asc]}] R0

# keep-outs
# The channel inside each tile pair, and the slits between the tiles and the
# backs of the column's macros, stay empty.
foreach x [list [expr {$west + $tile_width}] [expr {$column_east + $tile_width}]] {
  create_blockage -region [list $x $south [expr {$x + $pair_channel}] [expr {$south + $tile_height}]]
  create_blockage -region [list $x $north_y [expr {$x + $pair_channel}] $north]
}
foreach x [list $column_west [expr {$column_east - $edge_gap}]] {
  create_blockage -region [list $x $south [expr {$x + $edge_gap}] [expr {$south + $tile_height}]]
  create_blockage -region [list $x $north_y [expr {$x + $edge_gap}] $north]
}

# taps
# Row pieces under 5 um are dropped, which clears the rows in the keep-outs.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# regions
# The ring node stays at the west end of the spine beside its pins, and each
# arm's broadcast repeaters stay in their own arm, between the tiles they
# feed. The job registers stay in the column at the spine, from where they
# reach the sequencer and both arms, and only their copy from the ring node
# crosses the west arm.
proc add_region {name box module} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${module}\[./\]" [$inst getName]]} {
      $group addInst $inst
    }
  }
}

set spine_south [expr {$south + $tile_height}]
set ring_east [expr {$west + $ring_region_width}]
add_region ring_node [list $west $spine_south $ring_east $north_y] u_ring
add_region job_control [list $column_west $band_top $column_east $band_y] u_job

# pins
# The clock enters the south edge at the middle of the column, where the
# trunk starts. Next to it, fill_ready, core_rst_n and res_valid stand side
# by side, because the raw reset gates both handshake outputs within the
# port budgets. Fill pins lie west of them, core scan pins and then result
# pins east, all under the column. The ring and its own scan chain enter
# the west edge at the spine.
set centre [expr {($column_west + $column_east) / 2.0}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 1] -location [list $centre 0] -force_to_die_boundary
set handshake [get_ports {fill_ready core_rst_n res_valid}]
set core_pins [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_pins [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set core_end [expr {$centre + 10.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $logic_west [expr {$centre - 0.5}]] \
  -pin_names [get_ports {fill_valid fill_kind[*] fill_data[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre + 0.5}] [expr {$centre + 2.0}]] \
  -pin_names $handshake
set_io_pin_constraint -group -order -pin_names $handshake
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre + 2.0}] $core_end] -pin_names $core_pins
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_end $res_west] \
  -pin_names [get_ports {res_ready res_last res_data[*]}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_south $north_y] \
  -pin_names [get_ports {ring_* scan_in[8] scan_out[8]}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
hook after_floorplan

write_db $build/floorplan.odb
write_def $build/floorplan.def
