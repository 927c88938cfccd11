# expect: spare_dont_touch
# message: not dont_touch
# input: odb
# A spare gate and a tie net that a repair stage would be free to resize, buffer or remove.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_AOI22x1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    break
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 0
    break
  }
}
