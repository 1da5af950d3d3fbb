source flow/unit_settings.tcl

# The extracted wires differ from the global routes on the long nets from
# the tiles to the result bank, so setup and hold are repaired once more.
proc routed_changes {} {}

source flow/route.tcl
