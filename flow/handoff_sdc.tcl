source flow/asap7.tcl
set design $::env(DESIGN)

read_verilog $::env(NETLIST)
link_design $design

# The port reference is taken from the extracted wires, so the parasitics
# are read ahead of the constraints.
read_spef $::env(PARASITICS)
set resolving [info exists ::env(STANDALONE)]
if {$resolving} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$resolving} {
  set_propagated_clock [all_clocks]
}

# Worst slack of a port and its paths as {bare other}: the slack without the
# clock path pessimism credit, in ps, and the port at the path's other end,
# if it is one.
proc port_paths {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set end [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]
  set worst {}
  set paths {}
  foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 200 \
                  -endpoint_path_count 200] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < $worst} {
      set worst $slack
    }
    set other [get_full_name [get_property $path $end]]
    if {[string first / $other] >= 0 || [get_ports -quiet $other] eq ""} {
      set other ""
    }
    lappend paths [list [expr {$slack - abs([$path crpr]) * 1e12}] $other]
  }
  list $worst $paths
}

proc port_path {port side} {
  lassign [port_paths $port $side] worst
  if {![llength $worst]} {
    return {}
  }
  list $worst [dict get $::credits [get_full_name $port],$side]
}

# Credit of every port that gives its worst slack without a reference pin,
# signed as the timer signs it (negative at hold). Paths of one port can
# share different lengths of clock path with the reference register, or
# none, so the credit is taken over the port's worst paths. A path from an
# input port to an output port carries the credits of both, so those are
# settled together, a few rounds from the credits of the other paths.
set port_timing {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach side {max min} {
    dict set port_timing [get_full_name $port],$side [port_paths $port $side]
  }
}
set credits {}
dict for {key timing} $port_timing {
  dict set credits $key 0.0
}
for {set round 0} {$round < 20} {incr round} {
  set moved 0.0
  set next {}
  dict for {key timing} $port_timing {
    lassign $timing worst paths
    lassign [split $key ,] name side
    if {![llength $worst]} {
      dict set next $key 0.0
      continue
    }
    set bare {}
    foreach path $paths {
      lassign $path without other
      set shared 0.0
      if {$other ne ""} {
        set shared [dict get $credits $other,$side]
        set shared [expr {$side eq "max" ? $shared : -$shared}]
      }
      if {![llength $bare] || $without + $shared < $bare} {
        set bare [expr {$without + $shared}]
      }
    }
    set credit [expr {$worst - $bare}]
    set credit [expr {$side eq "max" ? $credit : -$credit}]
    set moved [expr {max($moved, abs($credit - [dict get $credits $key]))}]
    dict set next $key $credit
  }
  set credits $next
  if {$moved < 0.0001} {
    break
  }
}

# slack summary
set lines {}
lappend lines [format "design setup_worst_ps %.3f" [worst_slack -max]]
lappend lines [format "design setup_tns_ps %.3f" [total_negative_slack -max]]
lappend lines [format "design hold_worst_ps %.3f" [worst_slack -min]]
lappend lines [format "design hold_tns_ps %.3f" [total_negative_slack -min]]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach {side check} {max setup_ps min hold_ps} {
    set worst [port_path $port $side]
    set slack none
    if {[llength $worst]} {
      set slack [format %.3f [lindex $worst 0]]
    }
    lappend lines "[get_full_name $port] $check $slack"
  }
}
set summary [open $::env(SUMMARY) w]
puts $summary [join $lines \n]
close $summary

# The stand-alone copy is held to the project's constraints, line by line.
# Its numbers are rounded, so a slack may differ by 0.001 ps.
if {[info exists ::env(EXPECTED)]} {
  set channel [open $::env(EXPECTED)]
  set expected [split [read -nonewline $channel] \n]
  close $channel
  if {[llength $expected] != [llength $lines]} {
    error "[llength $lines] slacks against [llength $expected] of the project's constraints"
  }
  set largest 0.0
  foreach line $lines reference $expected {
    lassign $line name check slack
    lassign $reference expected_name expected_check expected_slack
    if {$name ne $expected_name || $check ne $expected_check} {
      error "$name $check stands against $expected_name $expected_check"
    }
    if {$slack eq "none" || $expected_slack eq "none"} {
      if {$slack ne $expected_slack} {
        error "$name $check: $slack against $expected_slack"
      }
      continue
    }
    set difference [expr {abs($slack - $expected_slack)}]
    if {$difference > 0.0011} {
      error "$name $check: $slack ps against $expected_slack ps"
    }
    set largest [expr {max($largest, $difference)}]
  }
  puts [format "compared %d slacks, largest difference %.3f ps" [llength $lines] $largest]
}
if {!$resolving} {
  exit
}

# The constraints take their port reference from a helper outside the
# repository, which picks the register nearest the mean clock arrival. The
# stand-alone copy gives that register's clock arrival as numbers and keeps
# the project's other lines and comments.
proc reference_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

proc expand {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file pathtype $sourced] eq "relative"} {
        lappend lines {*}[expand $sourced]
        continue
      }
      set helper [open $sourced]
      set defines [regexp {proc at_mean_arrival } [read $helper]]
      close $helper
      if {!$defines} {
        error "$file sources $sourced, which lies outside the repository"
      }
      continue
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

# A delay with a reference pin counts from the clock arrival there, late for
# launch and early for capture at setup, the other way round at hold. The
# timer also removes the pessimism of the clock path that the port's register
# shares with the reference register (CRPR), which a number can't share, so
# each port's delay carries that credit as well.
set reference_side {
  set_input_delay,max late set_input_delay,min early
  set_output_delay,max early set_output_delay,min late
}

proc delay_expression {value sign offset credit} {
  set terms [expr {$value eq "0" ? "" : "$value $sign "}]
  append terms [expr {$value eq "0" && $sign eq "-" ? "-$offset" : $offset}]
  if {$credit > 0} {
    append terms " - $credit"
  } elseif {$credit < 0} {
    append terms " + [expr {-$credit}]"
  }
  expr {$terms eq $offset ? $offset : "\[expr {$terms}\]"}
}

set references {}
set credit_told 0
set standalone {}
foreach line [expand $::env(SDC)] {
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
    lassign [set ::$name] - - option pin
    if {$option ne "-reference_pin"} {
      error "$clock has no reference register, so its clock tree is missing"
    }
    lassign [reference_arrival $pin $clock] early late
    dict set references $name $clock
    lappend standalone \
      "${indent}# The port delays count from the mean clock arrival at the $clock" \
      "${indent}# registers, which the final layout at $corner puts nearest to the register" \
      "${indent}#   [get_full_name $pin]" \
      "${indent}# Its clock arrival (ps) is added to the input delays and taken off the" \
      "${indent}# output delays in place of a reference pin." \
      "${indent}set ${name}_early $early" \
      "${indent}set ${name}_late $late"
    continue
  }

  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)((?:\s+-\w+)*)\s+(.+)$} \
      $line -> indent command name side value flags objects] && [dict exists $references $name]} {
    set clock [dict get $references $name]
    set offset "\$${name}_[dict get $reference_side $command,$side]"
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set groups {}
    foreach port [uplevel #0 [list subst $objects]] {
      set worst [port_path $port $side]
      set credit 0.000
      if {[llength $worst] && [format %.3f [lindex $worst 1]] != 0} {
        set credit [format %.3f [lindex $worst 1]]
      }
      dict lappend groups $credit [get_full_name $port]
    }
    if {!$credit_told && [llength [lsearch -all -exact -not [dict keys $groups] 0.000]]} {
      lappend standalone \
        "${indent}# The delays below also carry, by group of ports, the clock path pessimism" \
        "${indent}# (ps) that the timer removes between a port's register and the reference" \
        "${indent}# register."
      set credit_told 1
    }
    if {[dict size $groups] <= 1} {
      set credit [lindex [dict keys $groups] 0]
      set expression [delay_expression $value $sign $offset [expr {$credit eq "" ? 0 : $credit}]]
      lappend standalone "$indent$command -clock $clock -$side $expression$flags $objects"
      continue
    }
    dict for {credit ports} $groups {
      set ports [lsort -dictionary $ports]
      set expression [delay_expression $value $sign $offset $credit]
      set rows {}
      for {set first 0} {$first < [llength $ports]} {incr first 8} {
        lappend rows [join [lrange $ports $first [expr {$first + 7}]]]
      }
      set names [join $rows "\n$indent    "]
      lappend standalone "$indent$command -clock $clock -$side $expression$flags \[get_ports {$names}\]"
    }
    continue
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
    error "no stand-alone form for: [string trim $line]"
  }
  lappend standalone $line
}

set output [open $::env(STANDALONE) w]
puts $output "# Constraints of $design in mode $::env(MODE) at $corner, with the port reference"
puts $output "# of the final layout resolved, written by make handoff from $::env(SDC)."
puts $output ""
puts $output [join $standalone \n]
puts $output ""
puts $output "# the final layout's clock trees"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
