# expect: spare_used
# message: still on tie net
# input: odb
# A used spare gate with its first input cut from the fix's net and put back on a tie net of its
# cluster.
set block [ord::get_db_block]
foreach name [dict keys $used_spares] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst findITerm SI] eq "NULL"} {
    break
  }
}
regexp {^spare_[cd][0-9]+} $name cluster
set tie [$block findNet ${cluster}_low_0]
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal]} {
    set input $iterm
    break
  }
}
set net [$input getNet]
foreach object [list $inst $net $tie] {
  $object setDoNotTouch 0
}
$input disconnect
$input connect $tie
foreach object [list $inst $net $tie] {
  $object setDoNotTouch 1
}
