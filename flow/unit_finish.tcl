source flow/unit_settings.tcl
source flow/finish.tcl
