# expect: spare_reach
# message: AND2x2
# input: odb
# Every AND2x2 spare within 55 um of a stash register removed, so that register no longer finds the
# planned fix's seven. The tie nets are freed for the removal and kept again after it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_stash.* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set register [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_*_AND2x2_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {hypot([$box xMin] - [$register xMin], [$box yMin] - [$register yMin]) < [dbu 55]} {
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
