# North strip fence
# Cells that repair or the tree builder adds in the north strip belong to no group, and the legalizer
# would push any of them out of the strip's fence, by up to a millimetre. Such cells join the fence
# first.
proc fence_strip_cells {} {
  set block [ord::get_db_block]
  set strip [$block findGroup north_strip]
  set strip_bottom [[lindex [[$block findRegion north_strip] getBoundaries] 0] yMin]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
      $strip addInst $inst
    }
  }
}
