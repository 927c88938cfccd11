# expect: sram_gates
# message: from
# An SRAM's clock gate moved 60 um east of its clock pin.
foreach inst [macro_instances] {
  set gate [[[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet] getITerms]
  foreach iterm $gate {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      lassign [$cell getLocation] x y
      $cell setPlacementStatus PLACED
      $cell setLocation [expr {$x + [dbu 60]}] $y
      $cell setPlacementStatus FIRM
      break
    }
  }
  break
}
