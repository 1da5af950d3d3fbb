set_thread_count $::env(THREADS)

foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $::env(GATES_TOP) -library_dir $::env(GATES_RTL)]
foreach module $::env(GATES_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options $::env(GATES_RTL)/$::env(GATES_TOP).v

# The checker reads a candidate only in gates, so each side is written at
# the first stage in gates, before mapping. Registers keep their RTL names
# there, and only those that nothing reads are dropped.
synthesize -provable -dump blast=$::env(GATES_OUT) -stop_after blast
