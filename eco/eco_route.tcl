source $::env(SETTINGS)
set build $::env(BUILD)
source flow/hook.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/eco_placed.def
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read [open $build/changed_nets.txt]]] \n] {
  dict set changed $name 1
}

# The router moves standing wires to make way, even fixed ones, so in this
# scratch session every other net with wires, the clock nets included, is
# turned into special wiring, which it must route around. The changed nets'
# wiring is spliced into the patched DEF afterwards.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lassign [$shape getViaXY] x y
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held as special wiring: $held nets, $shapes shapes"

set_routing_layers -signal $signal_layers -clock $clock_layers
proc route_changed {} {
  global_route -verbose
  detailed_route -output_drc $::build/eco_route_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
    -top_routing_layer $::top_routing_layer
}
route_changed

# Where a held wire hems in a changed net's pin, the held signal net is
# routed again too, up to three times. Clock nets always stay held.
for {set round 1} {$round <= 3} {incr round} {
  set released {}
  if {[file exists $build/eco_route_drc.rpt]} {
    foreach {all name} [regexp -all -inline {net:(\S+)} [read [open $build/eco_route_drc.rpt]]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $changed $name] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      $net destroySWires
      $net clearSpecial
      dict set changed $name 1
      lappend released $name
    }
  }
  if {[llength $released] == 0} {
    break
  }
  puts "round $round: routed again with the held nets [lsort -unique $released]"
  route_changed
}
if {[file exists $build/eco_route_drc.rpt] && [regexp {violation type} [read [open $build/eco_route_drc.rpt]]]} {
  error "the changed nets did not route clean, see $build/eco_route_drc.rpt"
}
set out [open $build/changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
write_def $build/eco_routed_scratch.def
