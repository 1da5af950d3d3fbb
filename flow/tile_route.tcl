source flow/tile_settings.tcl

# Extraction takes about 3 ps off the hold slack of the global routes, so
# the routed layout gets one more round of hold repair alone.
proc routed_changes {} {}
proc final_clock_changes {step} {return 0}
set detailed_route_options {}
set route_mend_rounds 2
set slew_mend_rounds 2
set routed_slew_margin 5

source flow/route.tcl
