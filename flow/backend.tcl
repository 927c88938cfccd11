source [file join [file dirname [info script]] util.tcl]

# TWO-CORNER LOADING
# The stages after placement time setup at SS and hold at FF in one session. The SRAM has a
# typical view only, and it stands in both corners. Once the tree stands, the port budgets count
# from clock arrivals that need the wires. The constraints are then read first as before the tree,
# which gives the router its clock nets, and the stage reads them again with read_port_budgets once
# it has estimated or read its parasitics.
proc load_corners {database} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  read_db $database
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set ::clock_tree_built 0
  read_constraints
  set ::clock_tree_built $built
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# CLOCK ARRIVALS
# Rising-edge arrival at a clock pin, midway between early and late, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    flow_error "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the rising-edge registers of a clock, macros left out.
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# PORT REFERENCE PINS
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival). The
# sign-off picks that register in a session of its own for each corner, so a delay's -min side takes
# its register here at the fast corner and its -max side at the slow one. About 1,900 registers lie
# within 0.5 ps of the mean at FF, and their early arrivals spread over 3 ps, so which one the
# sign-off takes is settled by its rounding. Among those no more than PORT_REFERENCE_BAND farther
# from the mean than the nearest one, the flow takes the one that times the port worst, so that
# repair never reads a port better than the sign-off may.
proc reference_arrivals {clock corner} {
  global reference_arrivals
  if {![info exists reference_arrivals($clock,$corner)]} {
    set rows {}
    foreach pin [register_clock_pins $clock] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend rows [list $pin $early $late]
      }
    }
    set reference_arrivals($clock,$corner) $rows
  }
  return $reference_arrivals($clock,$corner)
}

# An input launches at the reference's arrival, so its hold is worst at the earliest early arrival
# and its setup at the latest late one. An output is captured there, the other way round.
proc port_reference {clock side direction} {
  set corner [expr {$side eq "min" ? "fast" : "slow"}]
  set rows [reference_arrivals $clock $corner]
  set mean [mean [lmap row $rows {expr {([lindex $row 1] + [lindex $row 2]) / 2.0}}]]
  set offsets [lmap row $rows {expr {abs(([lindex $row 1] + [lindex $row 2]) / 2.0 - $mean)}}]
  set reach [expr {[tcl::mathfunc::min {*}$offsets] + $::env(PORT_REFERENCE_BAND)}]
  set index [expr {$side eq "min" ? 1 : 2}]
  set latest [expr {($direction eq "output") == ($side eq "min")}]
  set best ""
  foreach row $rows offset $offsets {
    if {$offset > $reach} {
      continue
    }
    set time [lindex $row $index]
    if {$best eq "" || ($latest ? $time > [lindex $best 1] : $time < [lindex $best 1])} {
      set best [list [lindex $row 0] $time]
    }
  }
  if {$best eq ""} {
    flow_error "no register of $clock has a rising clock arrival at $corner"
  }
  return [lindex $best 0]
}

proc port_delay {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [uplevel #0 [list flow_$command {*}$words]]
  }
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set given [lmap side {min max} {expr {"-$side" in $words ? $side : [continue]}}]
  foreach side [expr {[llength $given] > 0 ? $given : {max min}}] {
    set call $words
    lset call [expr {$at + 1}] [port_reference $clock $side $direction]
    if {[llength $given] == 0} {
      set call [linsert $call 0 -$side]
    }
    uplevel #0 [list flow_$command {*}$call]
  }
}

proc read_port_budgets {} {
  array unset ::reference_arrivals
  foreach command {set_input_delay set_output_delay} {
    rename $command flow_$command
    proc $command {args} "port_delay $command \$args"
  }
  read_constraints
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename flow_$command $command
  }
}

proc worst_slack {corner side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
  set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
  if {[llength $slacks] == 0} {
    flow_error "no $side slack in corner $corner"
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

# Signal nets on an instance's pins, sorted, so that two records of one instance compare.
proc instance_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [lsort $nets]
}

proc route_markers {report} {
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# HAND-OFF VIEWS
# The database, DEF and netlist of a finished layout, then its parasitics and delays. Extraction
# comes last, because it drops the router's patches from the database.
proc write_views {stem {read_budgets 0}} {
  save_stage $stem
  write_def [file join $::env(PNR_DIR) $stem.def]
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [file join $::env(PNR_DIR) $stem.v]

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(PNR_DIR) $stem.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {$read_budgets} {
    read_port_budgets
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  foreach corner {slow fast} {
    write_sdf -corner $corner -divider . [file join $::env(PNR_DIR) ${stem}_$corner.sdf]
  }
  foreach corner {slow fast} {
    puts "Timing at $corner after extraction: worst setup slack [worst_slack $corner max] ps, worst hold slack [worst_slack $corner min] ps"
  }
}

# NOTCH
# Boxes of the bounding box that the polygon outline leaves out, in database units
proc notch_areas {} {
  set outline {}
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lappend outline $point
  }
  set xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  set areas {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x1 [lindex $xs $i]
      set x2 [lindex $xs [expr {$i + 1}]]
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      if {![point_in_outline [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $outline]} {
        lappend areas [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $areas
}

proc overlaps_area {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# No signal wire may reach into the notch, though the obstruction stands back from the pins.
proc check_notch_wires {areas} {
  set intruders {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {$bbox eq "" || ![tcl::mathop::| {*}[lmap area $areas {overlaps_area $bbox $area}]]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      foreach area $areas {
        if {[overlaps_area $box $area]} {
          lappend intruders [$net getName]
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  if {[llength $intruders] > 0} {
    flow_error "[llength $intruders] nets have wire in the notch: [lrange $intruders 0 9]"
  }
  puts "Notch after routing: no wire in it"
}
