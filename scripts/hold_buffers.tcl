source flow/util.tcl

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_BUFFERS_ODB)

# GROUPS
# A hold buffer belongs to the paths that it delays: its group is the input port that starts them,
# the output port that ends them, or an SRAM or register, and the registers that capture them.
# Buffers whose every load is a scan input delay shift paths alone. Ports without a hold check
# (UNTIMED_HOLD_INPUTS) start no port path. Bits and generate indices of a register or port name
# are dropped, so a bus or a bank of entries counts as one.
proc bank {name} {
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {\[[0-9]+\]\[} $name {[} name
  return $name
}

proc port_bank {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

set block [ord::get_db_block]
set groups [dict create]
set areas [dict create]
set total 0
set scan 0
set scan_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  set starts [get_fanin -to [get_pins $name/A] -startpoints_only -flat]

  set all_scan 1
  set registers {}
  set outputs {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      lappend outputs [port_bank [get_full_name $pin]]
      set all_scan 0
      continue
    }
    if {[get_property $pin lib_pin_name] ne "SI"} {
      set all_scan 0
      lappend registers [bank [get_full_name [$pin instance]]]
    }
  }
  if {$all_scan && [llength $ends] > 0} {
    incr scan
    set scan_area [expr {$scan_area + $area}]
    continue
  }

  set inputs {}
  set from_sram 0
  foreach pin $starts {
    if {[get_property $pin is_port]} {
      set port [get_full_name $pin]
      if {[get_property $pin direction] eq "input" &&
          ![tcl::mathop::| 0 {*}[lmap pattern $::env(UNTIMED_HOLD_INPUTS) {string match $pattern $port}]]} {
        lappend inputs [port_bank $port]
      }
    } elseif {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      set from_sram 1
    }
  }
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  set registers [lsort -unique $registers]
  if {[llength $outputs] > 0} {
    set key [list output [join $outputs ,] [join $inputs ,]]
  } elseif {[llength $inputs] > 0} {
    set key [list input [join $inputs ,] [join [lrange $registers 0 2] ,][expr {[llength $registers] > 3 ? ",..." : ""}]]
  } else {
    set key [list [expr {$from_sram ? "sram" : "internal"}] - [join [lrange $registers 0 0] ,][expr {[llength $registers] > 1 ? ",..." : ""}]]
  }
  dict incr groups $key
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
}

# REPORT
set functional [expr {$total - $scan}]
set by_kind [dict create input 0 output 0 sram 0 internal 0]
set kind_area [dict create input 0.0 output 0.0 sram 0.0 internal 0.0]
dict for {key count} $groups {
  dict incr by_kind [lindex $key 0] $count
  dict set kind_area [lindex $key 0] [expr {[dict get $kind_area [lindex $key 0]] + [dict get $areas $key]}]
}
set report [open $::env(HOLD_BUFFERS_REPORT) w]
puts $report [format "%-8s %6s %8s  %-40s %s" kind count um2 port registers]
foreach {key count} [lsort -stride 2 -integer -decreasing -index 1 $groups] {
  lassign $key kind port registers
  puts $report [format "%-8s %6d %8.2f  %-40s %s" $kind $count [dict get $areas $key] $port $registers]
}
close $report
puts "Hold buffers: $total, $scan on scan inputs only, $functional on functional paths\
  ([dict get $by_kind input] from input ports, [dict get $by_kind output] to output ports,\
  [dict get $by_kind sram] from SRAMs, [dict get $by_kind internal] between registers)"
puts [format "Hold buffer area: %.2f um2 on scan inputs only, %.2f from input ports, %.2f to output ports,\
  %.2f from SRAMs, %.2f between registers" $scan_area [dict get $kind_area input] [dict get $kind_area output]\
  [dict get $kind_area sram] [dict get $kind_area internal]]
