# expect: spare_mix
# message: XOR2x1
# input: odb
# A control cluster without its XOR2x1, as if the stage had taken the datapath mix for it. The tie
# nets are freed for the removal and kept again after it.
set block [ord::get_db_block]
set cluster ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_XOR2x1_} [$inst getName] -> cluster]} {
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match ${cluster}_XOR2x1_* [$inst getName]]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    foreach net $nets {
      $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch [string match spare_* [$net getName]]
    }
  }
}
