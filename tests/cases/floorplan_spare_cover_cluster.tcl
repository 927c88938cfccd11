# expect: spare_cover
# input: odb
# Every cluster that has a cell within 50 um of the south-west corner deleted with its tie cells and
# nets, so that no other cluster reaches the cells there.
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[cd][0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    if {hypot([$box xMin], [$box yMin]) < [dbu 50] && $cluster ni $clusters} {
      lappend clusters $cluster
    }
  }
}
set insts {}
set nets {}
foreach cluster $clusters {
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${cluster}_low_* [$net getName]]} {
      lappend nets $net
    }
  }
}
foreach object [concat $insts $nets] {
  $object setDoNotTouch 0
}
foreach inst $insts {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
