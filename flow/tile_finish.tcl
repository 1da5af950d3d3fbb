source flow/tile_settings.tcl
source flow/finish.tcl
