# expect: spare_cover
# input: odb
# A cluster deleted with its tie cells and nets: the one nearest the south-west corner, where no
# other cluster reaches the cells it served.
set block [ord::get_db_block]
set nearest ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[cd][0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin], [$box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $cluster]
    }
  }
}
set cluster [lindex $nearest 1]
set insts {}
set nets {}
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
foreach object [concat $insts $nets] {
  $object setDoNotTouch 0
}
foreach inst $insts {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
