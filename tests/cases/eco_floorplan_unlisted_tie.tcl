# expect: spare_ties
# message: not on a tie net
# input: odb
# An unused spare NAND, which the spare list leaves out, with its first input moved from its tie to
# a net of the fix.
set block [ord::get_db_block]
foreach name [dict keys $used_spares] {
  set gate [$block findInst $name]
  if {$gate ne "NULL" && [$gate findITerm SI] eq "NULL"} {
    break
  }
}
regexp {^spare_[cd][0-9]+} $name cluster
foreach inst [$block getInsts] {
  if {[string match ${cluster}_NAND2x1_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    set spare $inst
    break
  }
}
set input [$spare findITerm A]
set tie [$input getNet]
set net [[$gate getFirstOutput] getNet]
foreach object [list $spare $tie $net] {
  $object setDoNotTouch 0
}
$input disconnect
$input connect $net
foreach object [list $spare $tie $net] {
  $object setDoNotTouch 1
}
