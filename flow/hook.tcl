# tool-specific steps, from the files that tools/tools.mk names
proc hook {name} {
  if {[info exists ::env(HOOK_$name)] && $::env(HOOK_$name) ne ""} {
    uplevel #0 [list source $::env(HOOK_$name)]
  }
}
