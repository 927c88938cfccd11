source [file join [file dirname [info script]] .. flow backend.tcl]

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set libraries [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)]
if {![dict exists $libraries $corner]} {
  flow_error "no corner $corner"
}

# DESIGN AT ONE CORNER
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners $corner
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# CLOCK-PATH SLEW LIMITS
# The SDC's own limits are recorded as it is read, so the check judges exactly what it asks.
set ::clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    foreach clock [get_clocks [lindex $args end]] {
      lappend ::clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
set ::test_inputs_free 0
# A check of another layout than the final one keeps its reports in its own folder.
set report_dir $::env(PNR_DIR)
if {[info exists ::env(CLOCK_REPORT_DIR)] && $::env(CLOCK_REPORT_DIR) ne ""} {
  set report_dir $::env(CLOCK_REPORT_DIR)
}
set log [file join $report_dir clock_report_sdc.log]
log_begin $log
read_sdc $::env(CLOCK_SDC)
log_end
set handle [open $log]
set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} [read $handle]]
close $handle
if {[llength $unmatched] > 0} {
  flow_error "the constraints name objects that the layout lacks:\n[join $unmatched \n]"
}
read_spef $::env(CLOCK_SPEF)

# CLOCK NETWORK
# Every pin on the way from a clock's source to its sinks: the inputs of buffers, inverters,
# gates and muxes, and the clock pins of registers and macros.
proc clock_network {clock} {
  set pins {}
  set seen [dict create]
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [get_nets -of_objects $source]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      set instance [get_property $pin instance]
      # The timer passes no edge through a clock gate that case analysis holds open, so gates
      # are followed by their cell.
      set gate [string match ICG* [get_name [get_property $instance liberty_cell]]]
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {($gate || [sta::is_clock $output]) && [get_nets -quiet -of_objects $output] ne ""} {
          lappend pins $output
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $pins
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set block [ord::get_db_block]
set report [open [file join $report_dir clock_report_${mode}_$corner.txt] w]
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]

  # INSERTION AND SKEW
  set registers {}
  set macros {}
  set sink_slew 0.0
  set sink_pin ""
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set arrival [clock_arrival $pin $corner]
    if {[pin_slew $pin] > $sink_slew} {
      set sink_slew [pin_slew $pin]
      set sink_pin [get_full_name $pin]
    }
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    flow_error "clock $name reaches no register in mode $mode"
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set line [format "%-6s %-8s %-9s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
              $mode $corner $name [llength $registers] $low $high [mean $registers] [expr {$high - $low}]]
  if {[llength $macros] > 0} {
    append line [format "  macros %2d at %6.1f to %6.1f ps" [llength $macros] \
                   [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  append line [format "\n%-6s %-8s %-9s clock pins of registers and macros: worst slew %5.1f ps at %s" \
                 $mode $corner $name $sink_slew $sink_pin]
  puts $report $line
  puts $line

  # SLEW
  set network [clock_network $clock]
  set worst_pin ""
  set worst 0.0
  foreach pin $network {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set limits [lmap {limited value} $::clock_slew_limits {expr {$limited eq $name ? $value : [continue]}}]
  if {[llength $limits] == 0} {
    set line [format "%-6s %-8s %-9s clock network %5d pins, worst slew %5.1f ps at %s; the SDC sets no clock-path limit" \
                $mode $corner $name [llength $network] $worst $worst_pin]
  } else {
    set limit [tcl::mathfunc::min {*}$limits]
    set over 0
    foreach pin $network {
      set slew [pin_slew $pin]
      if {$slew > $limit} {
        puts $report [format "  over the limit: %s %.1f ps" [get_full_name $pin] $slew]
        incr over
      }
    }
    set line [format "%-6s %-8s %-9s clock network %5d pins, worst slew %5.1f ps at %s, limit %.1f ps, %d over" \
                $mode $corner $name [llength $network] $worst $worst_pin $limit $over]
    incr failures $over
  }
  puts $report $line
  puts $line
}
close $report

if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures clock pins over their slew limit in mode $mode at $corner"
  exit 1
}
puts "CLOCK REPORT PASS: mode $mode at $corner"
