# expect: spare_keepout
# message: the notch
# input: odb
# A spare moved into the notch.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match spare_*_NOR2x1_* [$inst getName]]} {
    $inst setLocation [expr {[$die xMax] - [dbu 5]}] [expr {[$die yMax] - [dbu 5]}]
    break
  }
}
