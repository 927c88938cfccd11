# expect: spare_keepout
# message: halo
# input: odb
# A spare moved up against a table macro's east edge, inside the halo that the rows keep clear.
set block [ord::get_db_block]
foreach inst [macro_instances] {
  if {[regexp -- $::env(TABLE_MACRO_REGEX) [$inst getName]]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_NOR2x1_* [$inst getName]]} {
    $inst setLocation [expr {[$macro xMax] + [dbu 0.5]}] [expr {[$macro yMin] + [dbu 10]}]
    break
  }
}
