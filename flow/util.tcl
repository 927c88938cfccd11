# UNITS
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# DESIGN LOADING
# Every stage reads the libraries afresh, then the netlist (first stage) or the previous stage's
# database, then the constraints. The SDC is read into a log so that any object it names and the
# design lacks stops the flow.
proc load_design {input} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }

  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }

  read_constraints
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc read_constraints {} {
  # scan_mode and scan_en stay free, so one repair covers functional and shift paths
  set ::test_inputs_free 1
  set log [file join $::env(PNR_DIR) sdc_read.log]
  log_begin $log
  read_sdc $::env(SDC_FILE)
  log_end

  set handle [open $log]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} [read $handle]]
  close $handle
  if {[llength $unmatched] > 0} {
    flow_error "constraints name objects that the design lacks:\n[join $unmatched \n]"
  }
}

proc save_stage {name} {
  write_db [file join $::env(PNR_DIR) $name.odb]
}

# FLOW CHECKS
proc check_constrained_endpoints {} {
  set report [file join $::env(PNR_DIR) check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> - count] && $count > 0} {
    flow_error "$count unconstrained endpoints, listed in $report"
  }
  if {[regexp {There (is|are) ([0-9]+) unclocked register} $text -> - count] && $count > 0} {
    flow_error "$count registers without a clock, listed in $report"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set die_points [outline_points [$block getDieAreaPolygon]]

  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      flow_error "macro $name is [$inst getOrient]; only R0 and MY face the pin channels"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $site_width != 0 || [$box yMin] % $row_height != 0} {
      flow_error "macro $name is off the placement grid at [$box xMin] [$box yMin]"
    }
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
                        [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] {
      if {![point_in_outline $corner $die_points]} {
        flow_error "macro $name reaches outside the outline at $corner"
      }
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
}

# The vertices of a polygon as {x y} pairs, without a closing repeat of the first one
proc outline_points {polygon} {
  set points [$polygon getPoints]
  if {[llength [lindex $points 0]] != 2} {
    set vector $points
    set points {}
    for {set i 0} {$i < [odb::Points_size $vector]} {incr i} {
      set point [odb::Points_get $vector $i]
      lappend points [list [$point getX] [$point getY]]
    }
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# A point on the edge counts as inside. The outline is rectilinear.
proc point_in_outline {point outline} {
  lassign $point x y
  set count [llength $outline]
  set inside 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x < $x1 && (($y1 > $y) != ($y2 > $y))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      flow_error "supply net $net_name has no grid"
    }
    check_power_grid -net $net_name -error_file [file join $::env(PNR_DIR) grid_$net_name.rpt]
  }
}

# SCAN STRUCTURE
# A flop's domain is the clock port reached by walking back from its clock pin through buffers,
# inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [net_source $net 0]
}

# The port that a net comes from, remembered per net because a clock net reaches thousands of flops
proc net_source {net depth} {
  global net_sources
  set name [$net getName]
  if {[info exists net_sources($name)]} {
    return $net_sources($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "" && $depth < 64} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set inputs {}
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal]} {
            lappend inputs $candidate
          }
        }
        if {[llength $inputs] == 1} {
          set input [lindex $inputs 0]
        }
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [net_source [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set net_sources($name) $source
  return $source
}

# A flop's clock branch, as {branch gates}: the nearest clock gate above its clock pin, or the clock
# port where no gate is on the way, and the number of gates between the pin and the port. Clock
# buffers and inverters are walked through, so the tree may be built or not.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set branch ""
  set gates 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [expr {$branch eq "" ? [$bterm getName] : $branch}] $gates]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      if {$branch eq ""} {
        set branch [$inst getName]
      }
      incr gates
    } else {
      set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return [list $branch $gates]
}

# The flop that a synchronizer's first stage feeds, through at most a few buffers or inverters
proc follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[$load findITerm SI] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# SRAM CLOCK GATES
# The clock gate that drives an SRAM's clock pin, found through the pin's net
proc sram_clock_gate {sram} {
  set net [[$sram findITerm $::env(SRAM_CLOCK_PIN)] getNet]
  if {$net eq "NULL"} {
    flow_error "[$sram getName] has no clock"
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    flow_error "[$sram getName] is clocked by [llength $gates] clock gates, one is expected"
  }
  return [lindex $gates 0]
}

proc box_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc rect_box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# The free site nearest to a point, within a square of the given half width: on a row, clear of
# blockages, macros and placed cells. Each result is taken, so the next call avoids it. Rows are
# tried nearest first, and sites outward from the point, so the search stops early.
proc nearest_free_site {inst x y reach} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]

  if {![info exists ::taken_sites]} {
    set ::taken_sites {}
  }
  set obstacles $::taken_sites
  foreach blockage [$block getBlockages] {
    lappend obstacles [rect_box [$blockage getBBox]]
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [rect_box [$other getBBox]]
    if {[box_overlaps $box $window]} {
      lappend obstacles $box
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set row_box [rect_box [$row getBBox]]
    if {[box_overlaps $row_box $window]} {
      lappend rows [list [expr {abs([lindex $row_box 1] + $height / 2 - $y)}] $row]
    }
  }

  set best ""
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item row_distance row
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      break
    }
    set site_width [[$row getSite] getWidth]
    lassign [rect_box [$row getBBox]] row_x row_y row_right
    set centre [expr {int(round(($x - $width / 2 - $row_x) / double($site_width)))}]
    set last_site [expr {([$row getSiteCount] * $site_width - $width) / $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      if {$best ne "" && $row_distance + $step * $site_width >= [lindex $best 0] + $site_width} {
        break
      }
      foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$site < 0 || $site > $last_site} {
          continue
        }
        set left [expr {$row_x + $site * $site_width}]
        set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
        set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        set clear 1
        foreach obstacle $obstacles {
          if {[box_overlaps $box $obstacle]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $distance $left $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    flow_error "no free site within [microns $reach] um of ([microns $x], [microns $y]) for [$inst getName]"
  }
  lassign $best distance left bottom orient
  lappend ::taken_sites [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  return [list $left $bottom $orient $distance]
}
