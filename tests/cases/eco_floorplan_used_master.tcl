# expect: spare_used
# message: and the list has
# input: odb
# A spare list that names another master than the cell placed under that name.
dict for {name item} $used_spares {
  if {[lindex $item 0] eq "NOR2x1"} {
    dict set used_spares $name [lreplace $item 0 0 NAND2x1]
    break
  }
}
