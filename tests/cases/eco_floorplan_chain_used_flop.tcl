# expect: chains
# message: not in the chain list
# input: odb
# A chain list without the first used spare flop, as the list of release 2.1 would read.
set block [ord::get_db_block]
foreach name [dict keys $used_spares] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    break
  }
}
dict for {index items} $chains {
  set position [lsearch -exact -index 1 $items $name]
  if {$position >= 0} {
    dict set chains $index [lreplace $items $position $position]
  }
}
