# expect: starting_utilization
# message: above 53%
# The synthesized netlist with every cell at the largest size of its family, as a speed grade
# reached by upsizing would start. Each cell keeps its threshold voltage, and the macros stay.
set largest [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x[p0-9].*(_ASAP7_75t_\w+)$} [$master getName] -> family vt]} {
      set area [expr {[$master getWidth] * [$master getHeight]}]
      if {![dict exists $largest $family$vt] || $area > [lindex [dict get $largest $family$vt] 1]} {
        dict set largest $family$vt [list [$master getName] $area]
      }
    }
  }
}

set upsized [dict create]
dict for {name count} $starting_cells {
  if {[regexp {^(.+?)x[p0-9].*(_ASAP7_75t_\w+)$} $name -> family vt]} {
    set name [lindex [dict get $largest $family$vt] 0]
  }
  dict incr upsized $name $count
}
set starting_cells $upsized
