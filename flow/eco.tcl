source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners [file join $::env(PNR_DIR) final.odb]
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The repair times the layout as the sign-off extracted it, one file per corner.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_port_budgets
foreach corner {slow fast} {
  puts "Timing at $corner before the ECO: worst setup slack [worst_slack $corner max] ps, worst hold slack [worst_slack $corner min] ps"
}

# LAYOUT BEFORE THE EDITS
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [instance_nets $inst]]
}

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZATION OF CHANGED CELLS
# Cells that the repair left alone are locked, so only new and resized cells move.
set changed {}
set touched [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets [instance_nets $inst]
  set resized 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master status old_nets
    dict unset before $name
    set resized [expr {$master ne [[$inst getMaster] getName]}]
    if {!$resized && $status ni {LOCKED FIRM COVER}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {!$resized && $old_nets eq $nets} {
      continue
    }
    foreach net $old_nets {
      dict set touched $net 1
    }
  }
  if {$resized} {
    lappend changed $name
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
# What is left in the record was removed by the repair.
dict for {name record} $before {
  foreach net [lindex $record 2] {
    dict set touched $net 1
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or changed cells, [dict size $touched] nets to route again"

# ROUTING OF TOUCHED NETS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc [file join $::env(PNR_DIR) eco_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_notch_wires [notch_areas]
puts "ECO route: [route_markers [file join $::env(PNR_DIR) eco_drc.rpt]] markers"

# FILL AND HAND-OFF
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
write_views eco
