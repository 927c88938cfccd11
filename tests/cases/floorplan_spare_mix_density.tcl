# expect: spare_mix
# message: a lookup-path register sees
# input: odb
# Every spare moved onto the lookup unit's registers, so the lookup path gets more spares than the
# control logic.
set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
  if {[string match u_lookup.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set target [$inst getLocation]
    break
  }
}
lassign $target target_x target_y
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setLocation $target_x $target_y
  }
}
