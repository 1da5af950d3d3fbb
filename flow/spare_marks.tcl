# Spares carry dont_touch only while repair, hold and fill could size, move
# or remove them. The layout database refuses to disconnect a pin of such a
# cell, so the marks are cleared before the scan stitch, the leaf reorder or
# the tree builder rewires a spare's scan or clock pin. Their tie nets are
# dont_touch throughout, or the tree builder buffers them.
proc spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
  }
}

proc mark_spares {} {
  set spares [spare_insts]
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  puts "spares: [llength $spares] marked dont_touch"
}

proc clear_spare_marks {} {
  foreach inst [spare_insts] {
    $inst setDoNotTouch 0
  }
}
