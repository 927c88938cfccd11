# expect: spare_ties
# message: not on a tie net of
# input: odb
# A spare input tied by another cluster's tie cell.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[regexp {^(spare_[cd][0-9]+)_low_0$} [$net getName] -> cluster]} {
    lappend nets $net
  }
}
lassign $nets own other
foreach iterm [$own getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    foreach object [list $inst $own $other] {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $other
    foreach object [list $inst $own $other] {
      $object setDoNotTouch 1
    }
    break
  }
}
