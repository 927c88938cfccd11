# expect: spare_mix
# message: lookup-path registers
# input: odb
# A lookup-path cluster moved whole into the stash, among control registers only, where a fix would
# need the control mix.
set block [ord::get_db_block]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_stash.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}

set cluster ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_d[0-9]+)_} [$inst getName] -> cluster]} {
    break
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    lappend members $inst
  }
}
lassign [[lindex $members 0] getLocation] first_x first_y
foreach inst $members {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - $first_x + $sum_x / $count}] [expr {$y - $first_y + $sum_y / $count}]
}
