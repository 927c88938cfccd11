# expect: spare_cover
# input: odb
# Every spare gate and flop within 30 um of the first used spare listed as used, so that the cells
# beside that spare find no unused spare within 25 um.
set block [ord::get_db_block]
set first [[$block findInst [lindex [dict keys $used_spares] 0]] getBBox]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[cd][0-9]+_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> master]} {
    continue
  }
  set box [$inst getBBox]
  if {hypot([$box xMin] - [$first xMin], [$box yMin] - [$first yMin]) < [dbu 30]} {
    dict set used_spares [$inst getName] [list $master "cover case" 0]
  }
}
