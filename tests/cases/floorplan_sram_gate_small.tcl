# expect: sram_gates
# message: not ICGx8DC
# An SRAM's clock gate left at the wrapper's smallest cell, which gives edges of about 290 ps at SS.
set master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [macro_instances] {
  foreach iterm [[[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $master
      break
    }
  }
  break
}
