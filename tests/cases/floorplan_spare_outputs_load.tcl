# expect: spare_outputs
# input: odb
# A spare inverter's output wired to a spare buffer of its cluster, the buffer's input taken off
# its tie.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[cd][0-9]+)_INVx1_} [$inst getName] -> cluster]} {
    set inverter $inst
    break
  }
}
set buffer [$block findInst ${cluster}_BUFx2_0]
set tie [[$buffer findITerm A] getNet]
set net [odb::dbNet_create $block ${cluster}_fix_0]
foreach object [list $inverter $buffer $tie] {
  $object setDoNotTouch 0
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
[$inverter findITerm Y] connect $net
foreach object [list $inverter $buffer $tie $net] {
  $object setDoNotTouch 1
}
