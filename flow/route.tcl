source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners [file join $::env(PNR_DIR) cts.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NOTCH
# The notch belongs to the inter-switch MAC. The floorplan closes it with an obstruction on every
# layer, flush with the outline, and the sync pins on the notch's inner edges end on that line. The
# router marks each such pin as a short and an end-of-line fault against the obstruction, and no wire
# can mend them. On the routing layers the obstruction is drawn anew. It stays flush with the outline
# wherever no pin meets the edge, because the router must keep every wire its spacing to wide metal
# (72 nm on M4 and M5) away from the notch. Each pin gets a window in front of it, two pitches deep
# and NOTCH_PIN_CLEARANCE wider than the pin on both sides.
set notch [notch_areas]

set replaced 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getType] ne "ROUTING"} {
    continue
  }
  foreach area $notch {
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $area} {
      odb::dbObstruction_destroy $obstruction
      incr replaced
      break
    }
  }
}

# Spans along each edge of a notch box where pins on the layer meet it
proc edge_pin_spans {area layer clearance} {
  lassign $area x1 y1 x2 y2
  set spans [dict create left {} right {} bottom {} top {}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set along_y [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        set along_x [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        set across_y [expr {[$box yMax] > $y1 && [$box yMin] < $y2}]
        set across_x [expr {[$box xMax] > $x1 && [$box xMin] < $x2}]
        if {$across_y && [$box xMax] == $x1} { dict lappend spans left $along_y }
        if {$across_y && [$box xMin] == $x2} { dict lappend spans right $along_y }
        if {$across_x && [$box yMax] == $y1} { dict lappend spans bottom $along_x }
        if {$across_x && [$box yMin] == $y2} { dict lappend spans top $along_x }
      }
    }
  }
  return $spans
}

# Stretches from low to high that no window covers
proc open_stretches {low high windows} {
  set stretches {}
  set from $low
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window start end
    if {$start > $from} {
      lappend stretches [list $from $start]
    }
    set from [expr {max($from, $end)}]
  }
  if {$from < $high} {
    lappend stretches [list $from $high]
  }
  return $stretches
}

set windows 0
set clearance [dbu $::env(NOTCH_PIN_CLEARANCE)]
foreach area $notch {
  lassign $area x1 y1 x2 y2
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set spans [edge_pin_spans $area $layer $clearance]
    set gap [expr {2 * [$layer getPitch]}]
    set left [expr {[llength [dict get $spans left]] > 0 ? $x1 + $gap : $x1}]
    set right [expr {[llength [dict get $spans right]] > 0 ? $x2 - $gap : $x2}]
    set bottom [expr {[llength [dict get $spans bottom]] > 0 ? $y1 + $gap : $y1}]
    set top [expr {[llength [dict get $spans top]] > 0 ? $y2 - $gap : $y2}]
    odb::dbObstruction_create $block $layer $left $bottom $right $top

    foreach stretch [open_stretches $y1 $y2 [dict get $spans left]] {
      odb::dbObstruction_create $block $layer $x1 [lindex $stretch 0] $left [lindex $stretch 1]
    }
    foreach stretch [open_stretches $y1 $y2 [dict get $spans right]] {
      odb::dbObstruction_create $block $layer $right [lindex $stretch 0] $x2 [lindex $stretch 1]
    }
    foreach stretch [open_stretches $x1 $x2 [dict get $spans bottom]] {
      odb::dbObstruction_create $block $layer [lindex $stretch 0] $y1 [lindex $stretch 1] $bottom
    }
    foreach stretch [open_stretches $x1 $x2 [dict get $spans top]] {
      odb::dbObstruction_create $block $layer [lindex $stretch 0] $top [lindex $stretch 1] $y2
    }
    incr windows [llength [join [dict values $spans]]]
  }
}
puts "Notch: [llength $notch] boxes closed on every routing layer, $replaced outline obstructions replaced,\
  $windows pin windows"

# GLOBAL ROUTE
# The route stops here if it overflows, and the congestion report tells where.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route \
  -guide_file [file join $::env(PNR_DIR) route.guide] \
  -congestion_report_file [file join $::env(PNR_DIR) congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_port_budgets
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The kit's LEF has no antenna rules and the kit no diode cell, so on ASAP7 this finds nothing.
# Where it does find a net, upper-metal bridges repair it before the detailed route.
set antennas [check_antennas -report_file [file join $::env(PNR_DIR) antenna_global.rpt]]
if {$antennas > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  global_route -end_incremental
}
puts "Antennas after global routing: $antennas nets"

# DETAILED ROUTE
detailed_route \
  -output_drc [file join $::env(PNR_DIR) route_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set antennas [check_antennas -report_file [file join $::env(PNR_DIR) antenna.rpt]]
check_notch_wires $notch
puts "Detailed route: [route_markers [file join $::env(PNR_DIR) route_drc.rpt]] markers, $antennas antenna nets"

save_stage route
