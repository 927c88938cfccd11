source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners [file join $::env(PNR_DIR) cts.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NOTCH
# The notch belongs to the inter-switch MAC. The floorplan closes it with an obstruction on every
# layer, flush with the outline, and the sync pins on the notch's inner edges end on that line. The
# router marks each such pin as a short and an end-of-line fault against the obstruction, and no wire
# can mend them. On the routing layers the obstruction is drawn anew: flush with the outline, except
# on a layer that has pins on the edge, where it stands back by two track pitches to keep their
# end-of-line keep-out. Those layers allow wires only in their own direction, across the edge, so no
# wire can run along the strip.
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

# Layers of the pins on each edge of a notch box
proc edge_pin_layers {area} {
  lassign $area x1 y1 x2 y2
  set layers [dict create left {} right {} bottom {} top {}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set across_y [expr {[$box yMax] > $y1 && [$box yMin] < $y2}]
        set across_x [expr {[$box xMax] > $x1 && [$box xMin] < $x2}]
        if {$across_y && [$box xMax] == $x1} { dict lappend layers left $layer }
        if {$across_y && [$box xMin] == $x2} { dict lappend layers right $layer }
        if {$across_x && [$box yMax] == $y1} { dict lappend layers bottom $layer }
        if {$across_x && [$box yMin] == $y2} { dict lappend layers top $layer }
      }
    }
  }
  return $layers
}

set stood_back {}
foreach area $notch {
  lassign $area x1 y1 x2 y2
  set pin_layers [edge_pin_layers $area]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set gap [expr {2 * [$layer getPitch]}]
    set left [expr {$name in [dict get $pin_layers left] ? $x1 + $gap : $x1}]
    set right [expr {$name in [dict get $pin_layers right] ? $x2 - $gap : $x2}]
    set bottom [expr {$name in [dict get $pin_layers bottom] ? $y1 + $gap : $y1}]
    set top [expr {$name in [dict get $pin_layers top] ? $y2 - $gap : $y2}]
    if {$left != $x1 || $right != $x2 || $bottom != $y1 || $top != $y2} {
      lappend stood_back $name
    }
    odb::dbObstruction_create $block $layer $left $bottom $right $top
  }
}
puts "Notch: [llength $notch] boxes closed on every routing layer, $replaced outline obstructions replaced,\
  stood back from pins on [lsort -unique $stood_back]"

# GLOBAL ROUTE
# The route stops here if it overflows, and the congestion report tells where.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route \
  -guide_file [file join $::env(PNR_DIR) route.guide] \
  -congestion_report_file [file join $::env(PNR_DIR) congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
