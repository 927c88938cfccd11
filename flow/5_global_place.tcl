source flow/util.tcl
load_design [file join $::env(PNR_DIR) 4_scan_swap.odb]

# SRAM CLOCK GATES
# Each SRAM's own clock gate takes the free site nearest to the SRAM's clock pin and keeps it, so
# the gated clock wire stays short and global placement pulls the gate's enable driver towards it.
# The SRAM clock pin takes 25 fF, on which the wrapper's smallest gate gives edges of about 290 ps
# at SS, so the gate is sized up first.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  flow_error "no master $::env(SRAM_CLOCK_GATE) for the SRAM clock gates"
}
set worst_distance 0
foreach sram [macro_instances] {
  set gate [sram_clock_gate $sram]
  $gate swapMaster $gate_master
  lassign [[$sram findITerm $::env(SRAM_CLOCK_PIN)] getAvgXY] - x y
  lassign [nearest_free_site $gate $x $y [dbu $::env(SRAM_GATE_REACH)]] left bottom orient distance
  $gate setOrient $orient
  $gate setLocation $left $bottom
  $gate setPlacementStatus FIRM
  set worst_distance [expr {max($worst_distance, $distance)}]
  puts [format "SRAM clock gate %s at (%.2f, %.2f), %.1f um from its clock pin" [$gate getName] \
          [microns $left] [microns $bottom] [microns $distance]]
}
puts [format "SRAM clock gates: %d placed, farthest %.1f um from its clock pin" [llength [macro_instances]] [microns $worst_distance]]

# GLOBAL PLACEMENT
# Timing-driven against the functional constraints. The scan chains are not stitched yet, so
# their wires do not pull on the placement.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)

estimate_parasitics -placement
puts [format "Timing after global placement: worst slack %.1f ps, TNS %.1f ps" \
        [worst_slack -max] [total_negative_slack -max]]

save_stage 5_global_place
