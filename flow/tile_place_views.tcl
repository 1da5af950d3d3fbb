source flow/asap7.tcl
source flow/tile_settings.tcl
set build $::env(BUILD)
set views $build/place_views
file mkdir $views

read_db $build/place.odb

# The pins and the outline are fixed at the floorplan, so the abstract of the
# placed tile matches the routed tile's at the top's floorplan and power grid.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
