# expect: revision
# message: both cells' outputs
# input: odb
# A metal fix on bit 0 that joins the bit's net to the neighbour's pin without cutting it from the
# first one.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp -- $::env(REVISION_CELL_REGEX) [$inst getName] -> bit side] && $bit == 0} {
    dict set outputs $side [$inst getFirstOutput]
  }
}
set high [dict get $outputs high]
set low [dict get $outputs low]
if {[$high getNet] ne "NULL" && [llength [[$high getNet] getITerms]] > 1} {
  set net [$high getNet]
  set open $low
} else {
  set net [$low getNet]
  set open $high
}
set unloaded [$open getNet]
if {$unloaded ne "NULL"} {
  $unloaded setDoNotTouch 0
}
$net setDoNotTouch 0
[$open getInst] setDoNotTouch 0
$open connect $net
[$open getInst] setDoNotTouch 1
$net setDoNotTouch 1
