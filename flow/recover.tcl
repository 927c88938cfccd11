source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners [file join $::env(PNR_DIR) route.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS OF THE ROUTED LAYOUT
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(PNR_DIR) recover.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_port_budgets
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# FLOORS
# No endpoint may fall below RECOVER_SETUP_MARGIN of setup slack or below the hold margin, at either
# corner, nor below its worst slack before the stage where that is lower already, and no pin may
# come over a slew or capacitance limit.
proc worst_of {side} {
  tcl::mathfunc::min [worst_slack slow $side] [worst_slack fast $side]
}
set setup_before [worst_of max]
set hold_before [worst_of min]
set setup_floor [expr {min($::env(RECOVER_SETUP_MARGIN), $setup_before)}]
set hold_floor [expr {min($::env(HOLD_MARGIN), $hold_before)}]

# The routing of smaller cells' nets moves slews by a few ps, so the stage holds them to
# RECOVER_MAX_SLEW, under the kit's limit.
set_max_transition $::env(RECOVER_MAX_SLEW) [current_design]

proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $text] {
    dict set pins $pin 1
  }
  return $pins
}
set limits_before [limit_violators]
puts [format "Recovery floors: setup %.2f ps, hold %.2f ps, %d pins over a limit already" \
        $setup_floor $hold_floor [dict size $limits_before]]

# CHEAPER MASTERS
# A cell may step to the next cheaper master of its function with the same pins: the LVT flavour of
# an SLVT cell, or a smaller drive, never from LVT to SLVT. The kit names its masters
# FUNCTIONxDRIVE_ASAP7_75t_FLAVOUR.
proc master_key {name} {
  if {![regexp {^(.+?)x((?:p?[0-9]+)(?:p[0-9]+)?f?)_ASAP7_75t_(L|SL)$} $name -> function drive flavour]} {
    return ""
  }
  return [list $function $flavour]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set key [master_key [$master getName]]
    if {$key ne "" && ![dont_use [$master getName]]} {
      dict lappend families [lindex $key 0] $master
    }
  }
}

# Cost orders masters by area, and an SLVT master above an LVT one of the same area.
proc cost {master} {
  expr {[master_area $master] + ([lindex [master_key [$master getName]] 1] eq "SL" ? 0.001 : 0.0)}
}

proc next_cheaper {master} {
  global families
  set key [master_key [$master getName]]
  if {$key eq "" || ![dict exists $families [lindex $key 0]]} {
    return ""
  }
  set best ""
  foreach other [dict get $families [lindex $key 0]] {
    if {[pin_names $other] ne [pin_names $master] || [cost $other] >= [cost $master] ||
        ([lindex $key 1] eq "L" && [lindex [master_key [$other getName]] 1] eq "SL")} {
      continue
    }
    if {$best eq "" || [cost $other] > [cost $best]} {
      set best $other
    }
  }
  return $best
}

# CANDIDATES
# Logic cells off the clock network and free to change, with setup slack to give at their output.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc candidates {} {
  global block setup_floor
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} ||
        [$inst findITerm CLK] ne "NULL" || [master_key [$master getName]] eq ""} {
      continue
    }
    set pin [output_pin $inst]
    if {$pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_floor + $::env(RECOVER_CELL_SLACK)} {
      continue
    }
    set cheaper [next_cheaper $master]
    if {$cheaper ne ""} {
      lappend found [list $inst $cheaper]
    }
  }
  return $found
}

# Endpoints under a floor and pins over a limit, and the changed cells on their worst paths or
# driving those pins
proc offenders {changed} {
  global block setup_floor hold_floor limits_before
  set names {}
  foreach pin [dict keys [limit_violators]] {
    set iterm [$block findITerm $pin]
    if {[dict exists $limits_before $pin] || $iterm eq "NULL"} {
      continue
    }
    set cells [list [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend cells [$other getInst]
        }
      }
    }
    foreach cell $cells {
      if {[dict exists $changed [$cell getName]]} {
        dict set names [$cell getName] 1
      }
    }
  }
  foreach {side floor} [list max $setup_floor min $hold_floor] {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $floor] {
      foreach pin [[$end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $changed $name]} {
          dict set names $name 1
        }
      }
    }
  }
  return [dict keys $names]
}

# ROUNDS
# Each round steps every candidate one master down, then takes the steps back on every path that
# fell below a floor, until none does.
set original [dict create]
for {set round 1} {$round <= $::env(RECOVER_ROUNDS)} {incr round} {
  set stepped [dict create]
  foreach item [candidates] {
    lassign $item inst cheaper
    set name [$inst getName]
    if {![dict exists $original $name]} {
      dict set original $name [$inst getMaster]
    }
    dict set stepped $name [$inst getMaster]
    $inst swapMaster $cheaper
  }
  set taken_back 0
  while {[llength [set undo [offenders $stepped]]] > 0} {
    foreach name $undo {
      [$block findInst $name] swapMaster [dict get $stepped $name]
      dict unset stepped $name
      incr taken_back
    }
  }
  puts "Recovery round $round: [dict size $stepped] cells stepped down, $taken_back steps taken back"
  if {[dict size $stepped] == 0} {
    break
  }
}

# WHAT WAS RECOVERED
set cells 0
set area 0.0
set flavour 0
set smaller {}
dict for {name first} $original {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {$master eq $first} {
    continue
  }
  incr cells
  set area [expr {$area + [master_area $first] - [master_area $master]}]
  if {[lindex [master_key [$first getName]] 1] ne [lindex [master_key [$master getName]] 1]} {
    incr flavour
  }
  if {[regsub {_ASAP7_75t_S?L$} [$master getName] {}] ne [regsub {_ASAP7_75t_S?L$} [$first getName] {}]} {
    lappend smaller $inst
  }
}
puts [format "Recovered: %d cells, %d of them to LVT, %d to a smaller drive, %.2f um2" \
        $cells $flavour [llength $smaller] $area]
puts [format "Timing after recovery: worst setup slack %.2f ps, worst hold slack %.2f ps (before %.2f and %.2f)" \
        [worst_of max] [worst_of min] $setup_before $hold_before]

# PLACEMENT AND ROUTING OF SMALLER CELLS
# A flavour swap keeps the footprint and the pins, so its wires stand. A smaller drive has other
# pins: such cells are legalized with every other cell held, and their nets routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $smaller} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

global_route -start_incremental
set nets {}
foreach inst $smaller {
  foreach net [instance_nets $inst] {
    dict set nets $net 1
  }
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc [file join $::env(PNR_DIR) recover_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_notch_wires [notch_areas]
puts "Recovery route: [dict size $nets] nets again, [route_markers [file join $::env(PNR_DIR) recover_drc.rpt]] markers"

save_stage recover
