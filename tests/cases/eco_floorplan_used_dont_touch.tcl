# expect: spare_used
# message: is not dont_touch
# input: odb
# A used spare flop that a repair stage would be free to resize or remove.
set block [ord::get_db_block]
foreach name [dict keys $used_spares] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    $inst setDoNotTouch 0
    break
  }
}
