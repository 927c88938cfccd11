# expect: spare_mix
# message: a lookup-path register sees
# input: odb
# Every spare moved onto a register of the lookup path, in turn over all of them, so that the spares
# lie where the lookup path's registers lie and the lookup path gets more spares than the control
# logic.
set block [ord::get_db_block]
set targets {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in {u_lookup u_table} && [$inst findITerm SI] ne "NULL"} {
    lappend targets [$inst getLocation]
  }
}
set index 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [lindex $targets [expr {$index % [llength $targets]}]] target_x target_y
    $inst setLocation $target_x $target_y
    incr index
  }
}
