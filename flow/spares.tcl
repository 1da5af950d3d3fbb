set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]

# row lines, each with its pieces and the x spans that fixed cells, macros and keep-outs take
set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set lines [$box yMin] orient [$row getOrient]
  dict set lines [$box yMin] site [[$row getSite] getWidth]
  dict set lines [$box yMin] top [$box yMax]
  set pieces [expr {[dict exists $lines [$box yMin] pieces] ? [dict get $lines [$box yMin] pieces] : {}}]
  dict set lines [$box yMin] pieces [lappend pieces [list [$box xMin] [$box xMax]]]
}
set levels [lsort -integer [dict keys $lines]]
set height [expr {[dict get $lines [lindex $levels 0] top] - [lindex $levels 0]}]
foreach y $levels {
  dict set lines $y taken {}
}

proc take {x0 y0 x1 y1} {
  foreach y $::levels {
    if {$y < $y1 && [dict get $::lines $y top] > $y0} {
      dict set ::lines $y taken [concat [dict get $::lines $y taken] [list [list $x0 $x1]]]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {y x0 x1} {
  if {![dict exists $::lines $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $::lines $y pieces] {
    if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span [dict get $::lines $y taken] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# sample points of the free row area
set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
for {set index 0} {$index < [llength $levels]} {incr index $spare_sample_rows} {
  set y [lindex $levels $index]
  set middle [expr {$y + $height / 2}]
  foreach piece [dict get $lines $y pieces] {
    for {set x [expr {[lindex $piece 0] + $step / 2}]} {$x < [lindex $piece 1]} {incr x $step} {
      if {[span_free $y $x [expr {$x + 1}]]} {
        lappend samples [list $x $middle]
      }
    }
  }
}
if {[llength $samples] == 0} {
  error "spares: no free row area"
}

# the mix in two rows of about equal width
set lanes {{} {}}
set widths {0 0}
set entries {}
foreach {kind cell count} $spare_mix {
  set master [$db findMaster $cell$spare_library]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$spare_library"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend entries [list [$master getWidth] $kind [expr {$count > 1 ? "_$copy" : ""}] $master]
  }
}
foreach entry [lsort -decreasing -integer -index 0 $entries] {
  set lane [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lanes $lane [concat [lindex $lanes $lane] [list [lrange $entry 1 end]]]
  lset widths $lane [expr {[lindex $widths $lane] + [lindex $entry 0]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# the nearest place on the site grid where a footprint of a width and a number of rows is free
proc free_spot {x y width rows} {
  set best ""
  set best_cost 0
  set order [lsort -integer -index 0 [lmap level $::levels {list [expr {abs($level + $rows * $::height / 2 - $y)}] $level}]]
  foreach entry $order {
    lassign $entry dy level
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    set site [dict get $::lines $level site]
    set first [lindex [lsort -integer -index 0 [dict get $::lines $level pieces]] 0 0]
    set start [expr {$first + (($x - $width / 2 - $first) / $site) * $site}]
    for {set offset 0} {$offset < 2000 * $site} {incr offset $site} {
      if {$best ne "" && $dy + $offset >= $best_cost} {
        break
      }
      foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        set free 1
        for {set row 0} {$row < $rows} {incr row} {
          if {![span_free [expr {$level + $row * $::height}] $candidate [expr {$candidate + $width}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $candidate $level]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return $best
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set clusters {}
set points {}
proc add_cluster {x y clock} {
  lassign [free_spot $x $y $::cluster_width 2] x0 y0
  set y1 [expr {$y0 + 2 * $::height}]
  take $x0 $y0 [expr {$x0 + $::cluster_width}] $y1
  lappend ::clusters [list $x0 $y0 $clock]
  lappend ::points [list [expr {$x0 + $::cluster_width / 2}] [expr {($y0 + $y1) / 2}]]
  return [lindex $::points end]
}

# The lattice comes from the core, or for the top from the spine between
# the tile rows, two rows of clusters high with the columns as far apart as
# the reach allows.
set core [$block getCoreArea]
set lattice {}
switch -- [lindex $spare_pattern 0] {
  grid {
    lassign [lrange $spare_pattern 1 2] columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend lattice [list [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $columns)}] \
          [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / (2 * $rows)}]]
      }
    }
  }
  spine {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set low [$core yMin]
    set high [$core yMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $spare_spine_block} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
          set low [tcl::mathfunc::max $low [$box yMax]]
        } else {
          set high [tcl::mathfunc::min $high [$box yMin]]
        }
      }
    }
    set rows [lindex $spare_pattern 1]
    set quarter [expr {($high - $low) / (2 * $rows)}]
    set columns [expr {int(ceil([$core dx] / (2.0 * ($reach - $quarter))))}]
    puts [format "spares: spine %.2f to %.2f um, %d columns of %d clusters" \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $columns $rows]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend lattice [list [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $columns)}] \
          [expr {$low + (2 * $row + 1) * $quarter}]]
      }
    }
  }
}
foreach point $lattice {
  add_cluster {*}$point core_clk
}

# a cluster of the register ring's own clock in the middle of its region
if {[info exists spare_ring_region]} {
  set box [lindex [[$block findRegion $spare_ring_region] getBoundaries] 0]
  add_cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ring_clk
}

# more clusters, each where it reaches the most of the row area still out of
# reach. A candidate is judged at the place where its cluster lands, since a
# footprint does not fit everywhere that cells do; the loop stops with an
# error when no landing reaches a sample that is still out of reach.
proc covered_by {point samples} {
  set count 0
  foreach sample $samples {
    if {[distance $sample $point] <= $::reach} {
      incr count
    }
  }
  return $count
}
set added 0
while 1 {
  set uncovered {}
  foreach sample $samples {
    set covered 0
    foreach point $points {
      if {[distance $sample $point] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend uncovered $sample
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  if {[incr added] > $spare_added_limit} {
    error "spares: more than $spare_added_limit clusters added and [llength $uncovered] samples still out of reach"
  }
  # Candidates are drawn from all samples and from those out of reach, since
  # a fixed stride over all samples can miss a narrow channel on every row.
  set candidates {}
  foreach pool [list $samples $uncovered] limit {3000 1000} {
    set stride [expr {max(1, [llength $pool] / $limit)}]
    for {set index 0} {$index < [llength $pool]} {incr index $stride} {
      set candidate [lindex $pool $index]
      set count [covered_by $candidate $uncovered]
      if {$count > 0} {
        lappend candidates [list $count {*}$candidate]
      }
    }
  }
  set best ""
  set best_count 0
  foreach entry [lrange [lsort -decreasing -integer -index 0 $candidates] 0 [expr {$spare_landing_tries - 1}]] {
    lassign $entry count cx cy
    if {$count <= $best_count} {
      break
    }
    lassign [free_spot $cx $cy $cluster_width 2] x0 y0
    set landed [list [expr {$x0 + $cluster_width / 2}] [expr {$y0 + $height}]]
    set reached [covered_by $landed $uncovered]
    if {$reached > $best_count} {
      set best [list $cx $cy]
      set best_count $reached
    }
  }
  if {$best_count == 0} {
    set xs [lmap sample $uncovered {lindex $sample 0}]
    set ys [lmap sample $uncovered {lindex $sample 1}]
    error [format "spares: %d samples between %.2f %.2f and %.2f %.2f um out of reach of any place a cluster fits" \
      [llength $uncovered] [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
      [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]]
  }
  set placed [add_cluster {*}$best core_clk]
  puts [format "spares: %d samples out of reach, a cluster added at %.2f %.2f um for %.2f %.2f um, reaching %d" \
    [llength $uncovered] [ord::dbu_to_microns [lindex $placed 0]] [ord::dbu_to_microns [lindex $placed 1]] \
    [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]] $best_count]
}
set far 0
foreach sample $samples {
  set far [tcl::mathfunc::max $far [tcl::mathfunc::min {*}[lmap point $points {distance $sample $point}]]]
}
puts [format "spares: %d clusters, the free row area within %.2f um of one (%d samples)" \
  [llength $clusters] [ord::dbu_to_microns $far] [llength $samples]]

# cells, nets and the record
proc port_net_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  $bterm getNet
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  return $net
}

proc place_spare {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [dict get $::lines $y orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  return $inst
}

set record [open $build/spares.tsv w]
puts $record [join {cluster clock kind instance cell x y orient} \t]
proc record {cluster clock kind inst} {
  lassign [$inst getLocation] x y
  set orient [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
  puts $::record [join [list $cluster $clock $kind [$inst getName] [[$inst getMaster] getName] $x $y $orient] \t]
}

# Each clock gets one spare gate amid its clusters, on the clock port's net
# like the other gates, with both its functional and its test enable on
# test_mode: the gate is open exactly in test mode, so the spare flops shift
# in their chains and draw no clock power in operation. A metal-only change
# that brings a spare flop into function moves the functional enable onto
# the cluster's tie-high cell or onto a functional enable.
set gate_nets [dict create]
set gate_master [$db findMaster $spare_gate_cell]
foreach clock [lsort -unique [lmap cluster $clusters {lindex $cluster 2}]] {
  set members {}
  foreach cluster $clusters point $points {
    if {[lindex $cluster 2] eq $clock} {
      lappend members $point
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
  set width [$gate_master getWidth]
  lassign [free_spot $x $y $width 1] x0 y0
  take $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set gate [place_spare spare_gate_$clock $gate_master $x0 $y0]
  [$gate findITerm ENA] connect [port_net_of test_mode]
  [$gate findITerm SE] connect [port_net_of test_mode]
  [$gate findITerm CLK] connect [port_net_of $clock]
  set gated [new_net spare_gate_${clock}_clock CLOCK]
  [$gate findITerm GCLK] connect $gated
  dict set gate_nets $clock $gated
  record gate $clock icg $gate
}

# every input of a cluster on its tie-low cell, the flop on scan_en and the
# spare gate, outputs open; the scan stitch joins the flop to its chain
set index 0
foreach cluster $clusters {
  lassign $cluster x0 y0 clock
  set name [format c%02d $index]
  set placed {}
  for {set lane 0} {$lane < 2} {incr lane} {
    set x $x0
    foreach entry [lindex $lanes $lane] {
      lassign $entry kind suffix master
      dict set placed $kind$suffix [place_spare spare_${name}_$kind$suffix $master $x [expr {$y0 + $lane * $height}]]
      incr x [$master getWidth]
    }
  }
  set low [new_net spare_${name}_low]
  [[dict get $placed tielo] findITerm L] connect $low
  foreach key [lsort [dict keys $placed]] {
    set inst [dict get $placed $key]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect [dict get $gate_nets $clock] }
        SE { $iterm connect [port_net_of scan_en] }
        SI { }
        default { $iterm connect $low }
      }
    }
    record $name $clock [regsub {_[0-9]+$} $key ""] $inst
  }
  incr index
}
close $record

# The spare cells as the stage connected them, in Verilog, so that the
# synthesis netlist can be compared with the layout's spare flops as well.
set netlist [open $build/spares.v w]
set wires [lsort -unique [lmap net [$block getNets] {
  expr {[string match spare_* [$net getName]] ? [$net getName] : [continue]}
}]]
foreach wire $wires {
  puts $netlist "  wire $wire;"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bterms [$net getBTerms]
    set name [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
    lappend pins ".[[$iterm getMTerm] getName]($name)"
  }
  puts $netlist "  [[$inst getMaster] getName] [$inst getName] ([join $pins {, }]);"
}
close $netlist
global_connect
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $clusters] clusters of [llength $entries] cells and [dict size $gate_nets] spare clock gates"
