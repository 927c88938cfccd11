# expect: spare_ties
# message: more than 24
# input: odb
# All of a cluster's tied inputs on its first tie net, over the fanout that one tie cell may drive.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^(spare_[cd][0-9]+)_low_1$} [$net getName] -> cluster]} {
    break
  }
}
set first [$block findNet ${cluster}_low_0]
$first setDoNotTouch 0
foreach net [$block getNets] {
  if {![string match ${cluster}_low_* [$net getName]] || $net eq $first} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $first
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
}
$first setDoNotTouch 1
