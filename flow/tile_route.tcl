source flow/tile_settings.tcl

# Extraction takes about 3 ps off the hold slack of the global routes, so
# the routed layout gets one more round of hold repair alone.
proc routed_changes {} {}

source flow/route.tcl
