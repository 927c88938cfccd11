source flow/util.tcl
load_design [file join $::env(PNR_DIR) 6_scan_stitch.odb]
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin, now that scan_out is stitched, so
# the block's side of each port is one known cell.
buffer_ports

# LEGAL POSITIONS
# Global placement leaves some cells over the macros, and the 259 buffers of sync_rx crowd the strip
# beside the notch. Legalized and improved after this stage, cells there moved by up to 44 um, away
# from the clusters chosen to cover them. The port buffers are therefore placed and every cell
# legalized and improved first, so that the clusters are chosen on the places that the cells keep.
detailed_placement
improve_placement
detailed_placement

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name$::env(SPARE_CELL_SUFFIX)]
  if {$master eq "NULL"} {
    flow_error "no master $name$::env(SPARE_CELL_SUFFIX)"
  }
  return $master
}

# A mix is written as MASTER:COUNT words.
proc mix_of {words} {
  set mix [dict create]
  foreach word $words {
    lassign [split $word :] master count
    dict set mix $master $count
  }
  return $mix
}

# PLACED LOGIC
# Registers keep their unit's name, so they locate the units. Each is marked control, lookup path
# or neither.
set cells {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set centre [centre_of $inst]
  lappend cells $centre
  if {[$inst findITerm SI] ne "NULL"} {
    set unit [lindex [split [$inst getName] .] 0]
    set role [expr {$unit in $::env(SPARE_CONTROL_UNITS) ? "control" :
                    $unit in $::env(SPARE_DATAPATH_UNITS) ? "datapath" : "other"}]
    lappend registers [list $centre $role]
  }
}

# Port pins are covered too, and the control ports must find the fix within reach.
set pins {}
set control_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend pins $point
  foreach pattern $::env(SPARE_CONTROL_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      lappend control_pins $point
      break
    }
  }
}
puts "Spare placement input: [llength $cells] standard cells, [llength $registers] registers,\
  [llength $pins] pins, [llength $control_pins] of them control ports"

# Rows between a block's two macro rows hold only the gates of the north-edge macros at this
# stage, but repair later puts buffers on their free sites, four of them 25.1 to 26.2 um from the
# nearest spare in run R52. Their sites are covered as if they held cells.
set macro_rows [lmap blockage [$block getBlockages] {rect_box [$blockage getBBox]}]
set gap_limit [dbu $::env(MACRO_ROW_GAP_LIMIT)]
set gap_sites {}
foreach row [$block getRows] {
  lassign [rect_box [$row getBBox]] rx1 ry1 rx2 ry2
  set below 0
  set above 0
  foreach macro_row $macro_rows {
    lassign $macro_row mx1 my1 mx2 my2
    if {$mx1 < $rx2 && $mx2 > $rx1} {
      if {$my2 <= $ry1 && $ry1 - $my2 < $gap_limit} {
        set below 1
      }
      if {$my1 >= $ry2 && $my1 - $ry2 < $gap_limit} {
        set above 1
      }
    }
  }
  if {$below && $above} {
    for {set x [expr {$rx1 + [dbu 1]}]} {$x < $rx2} {incr x [dbu 2]} {
      lappend gap_sites [list $x [expr {($ry1 + $ry2) / 2}]]
    }
  }
}
puts "Spare cover: [llength $gap_sites] free sites between macro rows covered as well"

# CLUSTER CENTRES
# A greedy cover of the placed cells: the candidate that brings the most uncovered cells within
# SPARE_COVER_RADIUS becomes the next centre. Cells are counted in 2 um bins, and each candidate is
# the cell or port pin nearest the middle of a SPARE_CANDIDATE_GRID square, so a centre always lies
# on rows or at an edge's pins, outside the notch and the macros' halos.
set bin [dbu 2]
set grid [dbu $::env(SPARE_CANDIDATE_GRID)]
set radius [dbu $::env(SPARE_COVER_RADIUS)]
set weights [dict create]
foreach point [concat $cells $pins $gap_sites] {
  lassign $point x y
  dict incr weights "[expr {$x / $bin}] [expr {$y / $bin}]"
}
set candidates [dict create]
foreach centre [concat $cells $pins] {
  lassign $centre x y
  set square "[expr {$x / $grid}] [expr {$y / $grid}]"
  set middle [list [expr {[lindex $square 0] * $grid + $grid / 2}] [expr {[lindex $square 1] * $grid + $grid / 2}]]
  if {![dict exists $candidates $square] ||
      [distance $centre $middle] < [distance [dict get $candidates $square] $middle]} {
    dict set candidates $square $centre
  }
}

set candidate_points [dict values $candidates]
set reach [expr {$radius / $bin + 1}]
set gain {}
set covers {}
set covered_by [dict create]
set index 0
foreach point $candidate_points {
  lassign $point x y
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set total 0
  set covered {}
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![dict exists $weights "$i $j"]} {
        continue
      }
      set middle [list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]
      if {[distance $point $middle] <= $radius} {
        lappend covered "$i $j"
        incr total [dict get $weights "$i $j"]
        dict lappend covered_by "$i $j" $index
      }
    }
  }
  lappend gain $total
  lappend covers $covered
  incr index
}

set uncovered [dict size $weights]
set centres {}
while {$uncovered > 0} {
  set best 0
  for {set i 1} {$i < [llength $gain]} {incr i} {
    if {[lindex $gain $i] > [lindex $gain $best]} {
      set best $i
    }
  }
  if {[lindex $gain $best] == 0} {
    set far [lmap square [lrange [dict keys $weights] 0 9] {lmap index $square {expr {($index * $bin + $bin / 2) / 1000.0}}}]
    flow_error "$uncovered bins of cells or pins are beyond $::env(SPARE_COVER_RADIUS) um of every candidate, such as $far"
  }
  lappend centres [lindex $candidate_points $best]
  foreach square [lindex $covers $best] {
    if {![dict exists $weights $square]} {
      continue
    }
    set weight [dict get $weights $square]
    foreach other [dict get $covered_by $square] {
      lset gain $other [expr {[lindex $gain $other] - $weight}]
    }
    dict unset weights $square
    incr uncovered -1
  }
}

# REACH
# Every control register and control port must have SPARE_REACHABLE centres within SPARE_REACH, so
# that no single cluster has to carry a whole fix. Where one has fewer, the candidate within reach
# farthest from the existing centres becomes another centre.
set reach_limit [dbu $::env(SPARE_REACH)]
set anchors $control_pins
foreach register $registers {
  lassign $register point role
  if {$role eq "control"} {
    lappend anchors $point
  }
}

proc centres_within {point centres limit} {
  set near {}
  for {set k 0} {$k < [llength $centres]} {incr k} {
    if {[distance $point [lindex $centres $k]] <= $limit} {
      lappend near $k
    }
  }
  return $near
}

set reach_centres 0
foreach anchor $anchors {
  if {[llength [centres_within $anchor $centres $reach_limit]] >= $::env(SPARE_REACHABLE)} {
    continue
  }
  set best ""
  foreach point $candidate_points {
    if {[distance $point $anchor] > $reach_limit} {
      continue
    }
    set gap [tcl::mathfunc::min {*}[lmap centre $centres {distance $point $centre}]]
    if {$best eq "" || $gap > [lindex $best 0]} {
      set best [list $gap $point]
    }
  }
  if {$best eq ""} {
    flow_error "no candidate within $::env(SPARE_REACH) um of the control logic at [microns [lindex $anchor 0]] [microns [lindex $anchor 1]] um"
  }
  lappend centres [lindex $best 1]
  incr reach_centres
}
puts "Spare centres: [expr {[llength $centres] - $reach_centres}] for the cover, $reach_centres more for reach"

# CLUSTER KINDS
# A cluster serves the lookup path, and gets the smaller mix, when the lookup path's registers are
# at least SPARE_DATAPATH_SHARE of those round it, or when no register is near.
set kind_radius [dbu $::env(SPARE_KIND_RADIUS)]
set kinds {}
foreach centre $centres {
  set all 0
  set datapath 0
  foreach register $registers {
    lassign $register point role
    if {[distance $centre $point] <= $kind_radius} {
      incr all
      incr datapath [expr {$role eq "datapath"}]
    }
  }
  lappend kinds [expr {$all > 0 && $datapath < $::env(SPARE_DATAPATH_SHARE) * $all ? "c" : "d"}]
}

set mixes {}
foreach kind $kinds {
  lappend mixes [mix_of [expr {$kind eq "c" ? $::env(SPARE_CONTROL_MIX) : $::env(SPARE_DATAPATH_MIX)}]]
}

# TOP-UP FOR THE PLANNED FIX
# Every control register and control port must find the planned fix's cells, type for type, among
# the clusters whose centres lie within SPARE_REACH of it. Anchors with the same clusters in reach
# share one test. A cluster takes at most SPARE_CLUSTER_LIMIT cells, so that it legalizes close
# to its centre.
set groups [dict create]
foreach anchor $anchors {
  dict incr groups [centres_within $anchor $centres $reach_limit]
}

set added 0
dict for {master need} [mix_of $::env(SPARE_FIX_SET)] {
  while 1 {
    set score [lrepeat [llength $centres] 0]
    set short 0
    dict for {near count} $groups {
      set have 0
      foreach k $near {
        incr have [expr {[dict exists [lindex $mixes $k] $master] ? [dict get [lindex $mixes $k] $master] : 0}]
      }
      if {$have < $need} {
        incr short
        foreach k $near {
          lset score $k [expr {[lindex $score $k] + $count * ([lindex $kinds $k] eq "c" ? 1000 : 1)}]
        }
      }
    }
    if {$short == 0} {
      break
    }
    # Each cell already of the type halves a cluster's claim, so the top-up spreads.
    set best ""
    for {set k 0} {$k < [llength $centres]} {incr k} {
      if {[tcl::mathop::+ {*}[dict values [lindex $mixes $k]]] >= $::env(SPARE_CLUSTER_LIMIT)} {
        continue
      }
      set have [expr {[dict exists [lindex $mixes $k] $master] ? [dict get [lindex $mixes $k] $master] : 0}]
      set key [list [expr {double([lindex $score $k]) / (1 << $have)}] [expr {-$have}]]
      if {[lindex $score $k] > 0 && ($best eq "" || [lindex $key 0] > [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1]))} {
        set best [concat $key $k]
      }
    }
    if {$best eq ""} {
      flow_error "no cluster under $::env(SPARE_CLUSTER_LIMIT) cells is in reach of $short anchor groups short of $master"
    }
    set k [lindex $best 2]
    set mix [lindex $mixes $k]
    dict incr mix $master
    lset mixes $k $mix
    incr added
  }
}
puts "Spare top-up: $added cells added for the planned fix within $::env(SPARE_REACH) um of [llength $anchors] control registers and ports"

# CREATE THE CLUSTERS
# Every spare input is tied low by a tie cell of its own cluster and every output is left open.
# Gates, tie cells and tie nets are dont_touch from here on. Flops take clk_core's root net, so the
# tree builder gives them a leaf, and stay free until the tree is built, because the tree builder
# stops on a dont_touch sink.
set clock_net [[$block findBTerm $::env(SCAN_CORE_CLOCK)] getNet]
set tie_low [master_of TIELOx1]
set tie_high [master_of TIEHIx1]
set counts [dict create]
set spare_area 0.0
set spare_cells 0
set tie_cells 0

proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

for {set k 0} {$k < [llength $centres]} {incr k} {
  set cluster [format "spare_%s%02d" [lindex $kinds $k] $k]
  set centre [lindex $centres $k]
  set ties 0
  set tie_net ""
  set tie_loads $::env(SPARE_TIE_FANOUT)

  set high [odb::dbInst_create $block $tie_high ${cluster}_tie_high]
  place_at $high $centre
  set kept [list $high]
  incr tie_cells

  dict for {name count} [lindex $mixes $k] {
    set master [master_of $name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${cluster}_${name}_$i]
      place_at $inst $centre
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$tie_loads >= $::env(SPARE_TIE_FANOUT)} {
          set tie [odb::dbInst_create $block $tie_low ${cluster}_tie_low_$ties]
          place_at $tie $centre
          set tie_net [odb::dbNet_create $block ${cluster}_low_$ties]
          [$tie findITerm L] connect $tie_net
          lappend kept $tie $tie_net
          set tie_loads 0
          incr ties
          incr tie_cells
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      if {[$inst findITerm SI] eq "NULL"} {
        lappend kept $inst
      }
      dict incr counts $name
      incr spare_cells
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts [format "Spare cluster %s at (%.1f, %.1f): %s, %d tie low" $cluster [microns [lindex $centre 0]] \
          [microns [lindex $centre 1]] [lindex $mixes $k] $ties]
}

set control_clusters [llength [lsearch -all $kinds c]]
puts [format "Spare cells: %d clusters (%d control, %d datapath), %d cells and %d tie cells, %.1f um2 without ties" \
        [llength $centres] $control_clusters [expr {[llength $centres] - $control_clusters}] \
        $spare_cells $tie_cells $spare_area]
puts "Spare mix: [lsort -stride 2 $counts]"

# REVISION PAIRS
# Each bit's TIEHI and TIELO abut in a row beside the register bridge's flops, high cell to the
# west, and are locked. A metal fix moves the bit's net from one cell's pin to the other's.
set anchor_x 0
set anchor_y 0
set bridge_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(REVISION_ANCHOR).* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    lassign [centre_of $inst] x y
    incr anchor_x $x
    incr anchor_y $y
    incr bridge_flops
  }
}
if {$bridge_flops == 0} {
  flow_error "no flop of $::env(REVISION_ANCHOR) to place the revision pairs by"
}
set anchor [list [expr {$anchor_x / $bridge_flops}] [expr {$anchor_y / $bridge_flops}]]

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp -- $::env(REVISION_CELL_REGEX) [$inst getName]]} {
    regexp -- $::env(REVISION_CELL_REGEX) [$inst getName] -> bit side
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 16} {
  flow_error "[dict size $pairs] revision bits found, 16 expected"
}

# Fixed cells (taps, macros, pairs already placed) as boxes
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set other [$inst getBBox]
    lappend fixed [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }
}

set rows [lsort -real -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  list [expr {abs(([$box yMin] + [$box yMax]) / 2 - [lindex $anchor 1])}] $row
}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $site_width}]
set placed_bits 0
foreach entry $rows {
  if {$placed_bits == 16} {
    break
  }
  set row [lindex $entry 1]
  set box [$row getBBox]
  set x [expr {[$box xMin] + (([lindex $anchor 0] - 4 * [dbu 1] - [$box xMin]) / $site_width) * $site_width}]
  set in_row 0
  while {$in_row < 4 && $placed_bits < 16} {
    set bit $placed_bits
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      break
    }
    set clear 1
    foreach other $fixed {
      lassign $other x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < $x + $width + $gap && $x2 > $x - $gap} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr x $site_width
      continue
    }
    foreach inst [list $high $low] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr x [[$inst getMaster] getWidth]
    }
    lappend fixed [list [expr {$x - $width}] [$box yMin] $x [$box yMax]]
    incr x $gap
    incr in_row
    incr placed_bits
  }
}
if {$placed_bits != 16} {
  flow_error "only $placed_bits revision pairs found room near the register bridge"
}
puts [format "Revision pairs: 16 locked beside the register bridge's %d flops at (%.1f, %.1f)" $bridge_flops \
        [microns [lindex $anchor 0]] [microns [lindex $anchor 1]]]

# SPARES LEGALIZED ALONE
# Legalized together with the logic, a cluster of up to 40 cells in the crowded strip beside the
# notch pushed the cells that it was chosen to cover 20 um away. The spares therefore take the free
# sites round their centres while every other cell holds its legal place.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set farthest 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set cluster [lindex [split [$inst getName] _] 1]
    set index [scan [string range $cluster 1 end] %d]
    set farthest [expr {max($farthest, [distance [centre_of $inst] [lindex $centres $index]])}]
  }
}
puts [format "Spare legalization: every spare within %.1f um of its cluster's centre" [microns $farthest]]

# Supplies are checked by detailed placement.
global_connect
save_stage 7_spare_cells
