set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# one corner a session, so that every view and report holds that corner alone
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}

# DFFHQx4 and the falling-edge flops have no scan twin, and the x1p and xp
# sizes crowd the pins, as in the kit's own flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL*}

source flow/hook.tcl
