# expect: spare_ties
# message: not on a tie net of
# input: odb
# A spare NAND2's input moved from its tie to a stash register's output, as a fix left half done.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_stash.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set signal [[$inst findITerm QN] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_NAND2x1_* [$inst getName]]} {
    set iterm [$inst findITerm A]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $signal
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    break
  }
}
