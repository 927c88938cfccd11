# expect: spare_outputs
# input: odb
# An unused spare inverter, which the spare list leaves out, wired to the first input of a used
# gate in place of the fix's net.
set block [ord::get_db_block]
foreach name [dict keys $used_spares] {
  set gate [$block findInst $name]
  if {$gate ne "NULL" && [$gate findITerm SI] eq "NULL"} {
    break
  }
}
regexp {^spare_[cd][0-9]+} $name cluster
foreach inst [$block getInsts] {
  if {[string match ${cluster}_INVx1_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    set inverter $inst
    break
  }
}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    set input $iterm
    break
  }
}
set old [$input getNet]
set net [odb::dbNet_create $block ${cluster}_fix_0]
foreach object [list $inverter $gate $old] {
  $object setDoNotTouch 0
}
$input disconnect
$input connect $net
[$inverter getFirstOutput] connect $net
foreach object [list $inverter $gate $old $net] {
  $object setDoNotTouch 1
}
