# expect: spare_used
# message: has no load
# input: odb
# A used spare gate whose output is cut from the loads of the fix.
set block [ord::get_db_block]
foreach name [dict keys $used_spares] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst findITerm SI] eq "NULL"} {
    break
  }
}
set output [$inst getFirstOutput]
set net [$output getNet]
foreach object [list $inst $net] {
  $object setDoNotTouch 0
}
$output disconnect
foreach object [list $inst $net] {
  $object setDoNotTouch 1
}
