# An SRAM's clock pin must reach the core_clk port through buffers and
# inverters alone. Behind a clock gate its reads would miss edges.
proc check_sram_clocks {block} {
  set behind {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
      error "sram clock: [$inst getName] has no clock net"
    }
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "sram clock: [$inst getName] on [$net getName], which has no driver"
      }
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        lappend behind "[$inst getName] behind [[$driver getInst] getName] ([$master getName])"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$count == 0} {
    error "sram clock: no SRAM found"
  }
  if {[llength $behind] > 0} {
    error "sram clock: [llength $behind] of $count SRAMs are not on a free clock net: [join $behind {; }]"
  }
  puts "sram clock: all $count SRAMs on free clock nets"
}
