# expect: revision
# message: do not abut
# input: odb
# A revision pair pulled apart by one site, as a legalizer would leave it had the cells been free.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp -- $::env(REVISION_CELL_REGEX) [$inst getName] -> bit side] && $side eq "low"} {
    set site [[lindex [$block getRows] 0] getSite]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setPlacementStatus LOCKED
    break
  }
}
