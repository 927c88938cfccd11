source [file join [file dirname [info script]] .. flow backend.tcl]

# LAYOUT AND PARASITICS
set ::clock_tree_built 1
load_corners $::env(PROFILE_ODB)
read_spef -corner slow $::env(PROFILE_SPEF)
if {[info exists ::env(PROFILE_SPEF_FAST)] && $::env(PROFILE_SPEF_FAST) ne ""} {
  read_spef -corner fast $::env(PROFILE_SPEF_FAST)
}
read_port_budgets
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ENDPOINTS
# Setup slack of every clk_core endpoint at SS in func, grouped by the unit that holds it.
with_output_to_variable text {
  report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -to [get_clocks clk_core] -format end -digits 2
}
set units [dict create]
set counts [dict create 25 0 50 0 100 0]
set total 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
    continue
  }
  incr total
  foreach limit {25 50 100} {
    if {$slack < $limit} {
      dict incr counts $limit
    }
  }
  set unit [lindex [split $endpoint ./] 0]
  if {![string match u_* $unit]} {
    set unit "ports and glue"
  }
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack $endpoint]
  }
}
if {$total == 0} {
  flow_error "no clk_core endpoint was read from the timer's report"
}

puts [format "Timing profile: %d clk_core endpoints at SS in func, %d within 25 ps, %d within 50 ps, %d within 100 ps" \
        $total [dict get $counts 25] [dict get $counts 50] [dict get $counts 100]]
foreach {unit worst} [lsort -stride 2 -real -index {1 0} $units] {
  lassign $worst slack endpoint
  puts [format "Timing profile: %-14s worst %7.2f ps at %s" $unit $slack $endpoint]
}

# WORST PATHS
# The worst setup path at SS in func, and with the fast extraction the worst hold path at FF, test
# inputs free so that scan hops count.
proc path_ends {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    flow_error "no path was read from the timer's report"
  }
  return [list $start $end $slack]
}

with_output_to_variable text {report_checks -path_delay max -scenes slow -to [get_clocks clk_core] -sort_by_slack -digits 2}
lassign [path_ends $text] start end slack
puts [format "Timing profile: worst setup at SS %.2f ps from %s to %s" $slack $start $end]

if {[info exists ::env(PROFILE_SPEF_FAST)] && $::env(PROFILE_SPEF_FAST) ne ""} {
  unset_case_analysis [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text {report_checks -path_delay min -scenes fast -sort_by_slack -digits 2}
  lassign [path_ends $text] start end slack
  puts [format "Timing profile: worst hold at FF %.2f ps from %s to %s" $slack $start $end]
}
