proc finish {result {detail ""}} {
  global check_name
  if {$detail ne ""} {
    puts "$check_name: $detail"
  }
  puts "$check_name: $result"
  exit [expr {$result ne "PASS"}]
}

proc say {text} {
  global check_name
  puts "$check_name: $text"
}

# Options take one word each and may repeat, except -block, which takes
# NAME NETLIST SPEF.
proc parse_options {words repeated} {
  set options [dict create block {}]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {![regexp {^-(\w+)$} $word -> key]} {
      finish FAIL "unexpected argument $word"
    }
    if {$key eq "block"} {
      dict lappend options block {*}[lrange $words $index+1 $index+3]
      incr index 3
      continue
    }
    if {$index + 1 >= [llength $words]} {
      finish FAIL "$word needs a value"
    }
    set value [lindex $words [incr index]]
    if {$key in $repeated} {
      dict lappend options $key $value
    } else {
      dict set options $key $value
    }
  }
  return $options
}

proc require {options keys} {
  foreach key $keys {
    if {![dict exists $options $key]} {
      finish FAIL "-$key is required"
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
      finish FAIL "missing $path"
    }
  }
}

# Liberty of one corner: the kit's cells from the environment, then the
# macros, whose single typical view stands for every corner.
proc corner_libraries {corner macro_libraries} {
  if {![info exists ::env(LIBS_$corner)] || $::env(LIBS_$corner) eq ""} {
    finish FAIL "LIBS_$corner is not set"
  }
  set libraries [concat $::env(LIBS_$corner) $macro_libraries]
  require_files $libraries
  return $libraries
}

# One timing session of the flat design. Returns the list of result lines,
# each a list of words, and fails when the session stops short.
proc run_session {options name corner checks extra} {
  set work [dict get $options work]
  set script $work/$name.tcl
  set log $work/$name.log
  set netlists [list [dict get $options netlist]]
  set block_spefs {}
  foreach {block netlist spef} [dict get $options block] {
    lappend netlists $netlist
    lappend block_spefs $block $spef
  }
  set macro_libraries {}
  if {[dict exists $options macro_lib]} {
    set macro_libraries [dict get $options macro_lib]
  }
  set macro_cells {}
  foreach library $macro_libraries {
    set channel [open $library]
    foreach {match cell} [regexp -all -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]] {
      lappend macro_cells $cell
    }
    close $channel
  }
  set channel [open $script w]
  puts $channel [list set libraries [corner_libraries $corner $macro_libraries]]
  puts $channel [list set macro_cells $macro_cells]
  puts $channel [list set netlists $netlists]
  puts $channel [list set top [dict get $options top]]
  puts $channel [list set top_spef [dict get $options spef]]
  puts $channel [list set block_spefs $block_spefs]
  puts $channel [list set checks $checks]
  puts $channel [list set work $work]
  puts $channel [list set session $name]
  dict for {key value} $extra {
    puts $channel [list set $key $value]
  }
  puts $channel [list source [file normalize scripts/flat_session.tcl]]
  close $channel

  file delete $log
  set started [clock seconds]
  catch {exec {*}[dict get $options timer] $script $log}
  if {![file exists $log]} {
    finish FAIL "the session $name did not start"
  }
  set results {}
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[regexp {^result (.*)$} $line -> words]} {
      lappend results $words
    }
  }
  close $channel
  if {[lindex $results end] ne "end"} {
    finish FAIL "the session $name stopped before its last report, see $log"
  }
  say "session $name took [expr {[clock seconds] - $started}] s"
  return $results
}

# the value of the first result line that starts with the key
proc result {results key} {
  foreach words $results {
    if {[lindex $words 0] eq $key} {
      if {![string is double -strict [lindex $words 1]]} {
        finish FAIL "$key is not a number: [lindex $words 1]"
      }
      return [lindex $words 1]
    }
  }
  finish FAIL "no $key in the session's results"
}

proc results_of {results key} {
  set found {}
  foreach words $results {
    if {[lindex $words 0] eq $key} {
      lappend found [lrange $words 1 end]
    }
  }
  return $found
}

proc design_files {options} {
  set paths [list [dict get $options netlist] [dict get $options spef]]
  foreach {block netlist spef} [dict get $options block] {
    lappend paths $netlist $spef
  }
  if {[dict exists $options macro_lib]} {
    lappend paths {*}[dict get $options macro_lib]
  }
  return $paths
}

# the flat session names every block instance it annotated
proc check_annotation {results name} {
  foreach {block netlist spef} [dict get $::options block] {
    set count 0
    foreach words [results_of $results instance] {
      if {[lindex $words 1] eq $block} {
        incr count
      }
    }
    say "$name: $block parasitics on $count instances"
  }
  set unannotated [result $results unannotated]
  say "$name: $unannotated unannotated nets, [result $results dangling] drivers without load"
  return $unannotated
}

# scope of the workload activity and the bounds of its windows in ps
proc read_windows {folder} {
  set path [file join $folder windows.txt]
  require_files [list $path [file join $folder load.saif] [file join $folder idle.saif]]
  set windows [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set windows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach key {scope load idle} {
    if {![dict exists $windows $key]} {
      finish FAIL "no $key in $path"
    }
  }
  return $windows
}

# Power of one window of the workload activity at TT, in a session of its
# own. Returns the session's results and the report's groups in W.
proc window_power {options window folder checks} {
  set windows [read_windows $folder]
  set settings [dict create sdc [dict get $options sdc] scope [split [dict get $windows scope] .] \
    activity [file normalize [file join $folder $window.saif]]]
  set results [run_session $options power_$window TT $checks $settings]
  if {[check_annotation $results power_$window] > 0} {
    finish FAIL "power_$window has unannotated nets"
  }
  set pins [result $results activity_pins]
  set unset [result $results activity_unset]
  say "$window: activity on $pins pins, $unset leaf drivers without activity"
  if {$pins == 0 || $unset > 0.01 * $pins} {
    finish FAIL "the activity of the $window window does not cover the netlist"
  }
  set power [dict create]
  foreach words [results_of $results power] {
    lassign $words group internal switching leakage total
    dict set power $group [list $internal $switching $leakage $total]
  }
  foreach group {Total Macro Pad Clock Sequential Combinational} {
    if {![dict exists $power $group]} {
      finish FAIL "no $group row in the power report of $window"
    }
  }
  return [list $results $power]
}

# internal, switching, leakage and total of the standard cells in mW
proc standard_cells {power} {
  lmap total [dict get $power Total] macro [dict get $power Macro] pad [dict get $power Pad] {
    expr {1e3 * ($total - $macro - $pad)}
  }
}
