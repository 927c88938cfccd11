# expect: revision
# message: REVISION in
# input: odb
# Bit 1's net moved back to the cell that drove it in release 2.1, so that the bits read 0x0200
# against the package's 0x0202.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp -- $::env(REVISION_CELL_REGEX) [$inst getName] -> bit side] && $bit == 1} {
    dict set outputs $side [$inst getFirstOutput]
  }
}
set high [dict get $outputs high]
set low [dict get $outputs low]
if {[$high getNet] ne "NULL" && [llength [[$high getNet] getITerms]] > 1} {
  set driver $high
  set open $low
} else {
  set driver $low
  set open $high
}
set net [$driver getNet]
$net setDoNotTouch 0
foreach iterm [list $driver $open] {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
    [$iterm getNet] setDoNotTouch 0
  }
  $iterm disconnect
}
$open connect $net
foreach iterm [list $driver $open] {
  [$iterm getInst] setDoNotTouch 1
}
$net setDoNotTouch 1
