source flow/util.tcl
load_design [file join $::env(PNR_DIR) 7_spare_cells.odb]
set block [ord::get_db_block]

# ELECTRICAL REPAIR
# The stitched chains, scan_en and the spares' tie nets are new, so slew, capacitance and fanout are
# repaired before the cells are legalized.
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
# The spare stage chose its clusters round the control registers' places, so those registers hold
# them here. Left free, improve_placement moved u_regs.core_ack 17 um, out of reach of a whole set
# of the planned fix's cells.
set held {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[$inst findITerm SI] ne "NULL" && $unit in $::env(SPARE_CONTROL_UNITS) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
improve_placement
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "Legalization: [llength $held] control registers held at the places that the spare stage chose for"
check_placement -verbose

check_macros
check_supplies
check_constrained_endpoints

# REPORTS
# Timing is reported with the functional mode's case analysis, at the slow corner with ideal clocks.
set reports [file join $::env(PNR_DIR) reports]
file mkdir $reports
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > [file join $reports placed_setup.rpt]
report_checks -path_delay max -group_path_count 100 -format end > [file join $reports placed_endpoints.rpt]
set worst [worst_slack -max]
set tns [total_negative_slack -max]

set total 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set verdict [expr {$worst >= $::env(SETUP_GOAL_PS) ? "met" : "missed"}]
puts [format "Timing after placement: worst slack %.1f ps, TNS %.1f ps, goal of %s ps %s" \
        $worst $tns $::env(SETUP_GOAL_PS) $verdict]
puts [format "Cells: %d, %.1f um2, SLVT %d (%.1f%%)" $total $cell_area $slvt [expr {100.0 * $slvt / $total}]]
report_checks -path_delay max -format end -group_path_count 5

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# HAND-OFF
write_def $::env(PLACED_DEF)
# The taps carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(PLACED_NETLIST)
save_stage 8_detail_place
