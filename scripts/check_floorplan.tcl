source flow/util.tcl

# TARGETS
# The specification's floorplan and scan targets. The design and the flow's own settings are both
# held to these, so that a changed setting cannot move a target.
set target_aspect 1.1
set target_notch_width 0.35
set target_notch_height 0.40
set target_utilization 50
set target_starting_utilization 53
set target_layers {M2 M7}
set target_strap_pitch 12.8
set target_strap_centres {VDD 3.2 VSS 9.6}
set target_chains 16
set target_reg_chain 15
set target_domains {clk_core clk_reg}
# The spare cells' targets: each kind's base mix, the planned fix (release 1.2's STASH_PEAK change)
# that every control register and control port must find within reach, and the cover, cluster and
# tie limits. A cluster serves the lookup path when a fifth of the registers round it are the lookup
# path's. The check allows 10 points of slack round that share, because legalization moves cells.
set target_spare_base {
  control {SDFHx1 1 INVx1 1 BUFx2 1 NAND2x1 1 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1}
  lookup {SDFHx1 1 INVx1 1 BUFx2 1 NAND2x1 1 NOR2x1 1 AO22x1 1}
}
set target_spare_fix {SDFHx1 6 INVx1 8 AND2x2 7 NOR2x1 7 OR2x2 7 AOI22x1 6 MAJx2 5 AND4x1 5 NOR3x1 1}
set target_spare_suffix _ASAP7_75t_L
set target_spare_cover 25
set target_spare_reach 50
set target_cluster_cells 40
set target_kind_radius 25
set target_lookup_share 20
set target_kind_slack 10
set target_tie_fanout 24
set target_control_units {u_framer u_merge u_update u_regs u_reg_bridge u_stash u_learn u_core_reset u_reg_reset}
set target_lookup_units {u_lookup u_table}
set target_control_ports {reg_* *_valid *_ready *_last}
set target_revision_bits 16
# Each SRAM's own clock gate stands beside its clock pin, and is strong enough for the pin's 25 fF
# (Redbud-FSS specification, section Release 3.0 power). A macro on the die's north edge has its
# clock pin at the edge, and its gate stands on the first free row down its pin channel.
set target_sram_gate ICGx8DC_ASAP7_75t_L
set target_sram_gate_distance 45
set target_edges {
  {learn_*} west_upper
  {lookup_* result_*} west_lower
  {sync_tx_*} notch_south
  {sync_rx_*} notch_west
  {reg_* clk_* rst_* scan_*} south
}

set failures 0
proc fail {item message} {
  global failures
  incr failures
  puts "  FAIL $item: $message"
}

proc note {item message} {
  puts "  ok   $item: $message"
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# The boxes of a routed wire's segments and patches as {x1 y1 x2 y2}, each segment as wide as its
# layer's default width and running half of it past its points. The wire is decoded path by path
# because OpenROAD's Tcl has no shape iterator.
proc wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set half 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set last {}
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1] x y
      lassign [expr {$last eq "" ? [list $x $y] : $last}] from_x from_y
      lappend boxes [list [expr {min($x, $from_x) - $half}] [expr {min($y, $from_y) - $half}] \
                       [expr {max($x, $from_x) + $half}] [expr {max($y, $from_y) + $half}]]
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $last ne ""} {
      # The layout tool's decoder returns a patch's offsets, OpenROAD's can't, so a patch counts
      # as a square of twice the layer's width round its point.
      lassign $last x y
      lappend boxes [list [expr {$x - 2 * $half}] [expr {$y - 2 * $half}] [expr {$x + 2 * $half}] [expr {$y + 2 * $half}]]
    }
  }
  return $boxes
}

# DESIGN
# A DEF keeps no dont_touch, so the check reads the layout's database where FLOORPLAN_ODB names one
# (only the layout tool reads its own databases) and PLACED_DEF otherwise.
set from_def [expr {![info exists ::env(FLOORPLAN_ODB)] || $::env(FLOORPLAN_ODB) eq ""}]
if {$from_def} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
} else {
  read_db $::env(FLOORPLAN_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set chains [dict create]
set handle [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^([0-9]+) (\S+) (\S+)$} $line -> index domain name]} {
    error "unreadable line in $::env(SCAN_CHAIN_FILE): $line"
  }
  dict lappend chains $index [list $domain $name]
}
close $handle

# The revision bits must read the REVISION of the RTL package that the layout was made from.
set revision_package rtl/fss_pkg.sv
if {[info exists ::env(REVISION_PACKAGE)] && $::env(REVISION_PACKAGE) ne ""} {
  set revision_package $::env(REVISION_PACKAGE)
}
set handle [open $revision_package]
if {![regexp {\mREVISION\s*=\s*[0-9]*'([hdb])([0-9A-Fa-f_]+)} [read $handle] -> base digits]} {
  error "no REVISION value in $revision_package"
}
close $handle
scan [string map {_ {}} $digits] [dict get {h %x d %d b %b} $base] target_revision

# Spares that a metal fix has taken, one a line: instance, master, role and distance in um from the
# logic that it joins, separated by tabs
set used_spares [dict create]
set fix_given [expr {[info exists ::env(SPARE_USED_FILE)] && $::env(SPARE_USED_FILE) ne ""}]
if {$fix_given} {
  set handle [open $::env(SPARE_USED_FILE)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] name master role distance
    if {$master eq "" || ![string is double -strict $distance]} {
      error "unreadable line in $::env(SPARE_USED_FILE): $line"
    }
    dict set used_spares $name [list $master $role $distance]
  }
  close $handle
}

# Instances of the synthesized netlist by master, counted from the text so that the placed design
# stays the only one in the database
set starting_cells [dict create]
set handle [open $::env(STARTING_NETLIST)]
foreach {- master} [regexp -all -inline -line {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} [read $handle]] {
  if {$master ne "module"} {
    dict incr starting_cells $master
  }
}
close $handle

# A test case may change the design, the chain list, the netlist's instances, the list of used spares
# or the expected revision here, to show that the check catches it.
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "Applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

# SETTINGS
# A mix is set as MASTER:COUNT words.
proc mix_words {mix} {
  return [lmap {master count} $mix {string cat $master : $count}]
}

set settings [list \
  CORE_UTILIZATION $target_utilization \
  OUTLINE_ASPECT $target_aspect \
  NOTCH_WIDTH_SHARE $target_notch_width \
  NOTCH_HEIGHT_SHARE $target_notch_height \
  MIN_ROUTING_LAYER [lindex $target_layers 0] \
  MAX_ROUTING_LAYER [lindex $target_layers 1] \
  PDN_M7_PITCH $target_strap_pitch \
  PDN_M7_VDD_CENTRE [dict get $target_strap_centres VDD] \
  PDN_M7_VSS_CENTRE [dict get $target_strap_centres VSS] \
  SCAN_CHAINS $target_chains \
  SCAN_REG_CHAIN $target_reg_chain \
  SCAN_CORE_CLOCK [lindex $target_domains 0] \
  SCAN_REG_CLOCK [lindex $target_domains 1] \
  SPARE_CONTROL_MIX [mix_words [dict get $target_spare_base control]] \
  SPARE_DATAPATH_MIX [mix_words [dict get $target_spare_base lookup]] \
  SPARE_FIX_SET [mix_words $target_spare_fix] \
  SPARE_CELL_SUFFIX $target_spare_suffix \
  SPARE_CLUSTER_LIMIT $target_cluster_cells \
  SPARE_KIND_RADIUS $target_kind_radius \
  SPARE_DATAPATH_SHARE [expr {$target_lookup_share / 100.0}] \
  SPARE_TIE_FANOUT $target_tie_fanout \
  SPARE_CONTROL_UNITS $target_control_units \
  SPARE_DATAPATH_UNITS $target_lookup_units \
  SPARE_CONTROL_PORTS $target_control_ports]
set differing 0
foreach {name value} $settings {
  if {![info exists ::env($name)]} {
    fail settings "$name is not set"
    incr differing
  } elseif {[string is double -strict $value] ? $::env($name) != $value : [lsort $::env($name)] ne [lsort $value]} {
    fail settings "$name is $::env($name), not $value"
    incr differing
  }
}
# The stage covers and reaches from its cluster centres, so these stand below their targets by the
# spread of a legalized cluster.
foreach {name limit} [list SPARE_COVER_RADIUS $target_spare_cover SPARE_REACH $target_spare_reach] {
  lappend settings $name $limit
  if {![info exists ::env($name)]} {
    fail settings "$name is not set"
    incr differing
  } elseif {![string is double -strict $::env($name)] || $::env($name) >= $limit} {
    fail settings "$name is $::env($name), not below $limit"
    incr differing
  }
}
if {$differing == 0} {
  note settings "[expr {[llength $settings] / 2}] settings at their targets"
}

# OUTLINE
set points [outline_points [$block getDieAreaPolygon]]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corner {}
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set corner $point
  }
}
if {[llength $points] != 6 || $corner eq "" || [$die xMin] != 0 || [$die yMin] != 0} {
  fail outline "the die is not an L with its origin at 0 0: $points"
  set corner [list $width $height]
}
lassign $corner corner_x corner_y
set expected [lsort [list {0 0} [list $width 0] [list $width $corner_y] $corner [list $corner_x $height] [list 0 $height]]]
if {[lsort $points] ne $expected} {
  fail outline "the notch is not the north-east corner: $points"
}
set aspect [expr {double($width) / $height}]
set notch_width [expr {double($width - $corner_x) / $width}]
set notch_height [expr {double($height - $corner_y) / $height}]
foreach {item value target} [list aspect $aspect $target_aspect \
                                notch_width $notch_width $target_notch_width \
                                notch_height $notch_height $target_notch_height] {
  if {abs($value - $target) > 0.01} {
    fail outline [format "%s is %.3f against %.3f" $item $value $target]
  }
}
note outline [format "%.3f by %.3f um, notch %.3f by %.3f um" [microns $width] [microns $height] \
                [microns [expr {$width - $corner_x}]] [microns [expr {$height - $corner_y}]]]

# CORE
# The rows stand one row inside the south edge, the north edge of the west arm and the notch's
# south edge, so that no cell's layout reaches past the outline. The core is the L that the rows
# span.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom $height
set west_top 0
set east_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {min($bottom, [$box yMin])}]
  set west_top [expr {max($west_top, [$box yMax])}]
  if {[$box xMax] > $corner_x} {
    set east_top [expr {max($east_top, [$box yMax])}]
  }
}
set inset_faults 0
foreach {edge gap} [list south [expr {$bottom}] "north of the west arm" [expr {$height - $west_top}] \
                      "notch south" [expr {$corner_y - $east_top}]] {
  if {$gap < $row_height} {
    fail core [format "the rows come within %.3f um of the %s edge, less than a row" [microns $gap] $edge]
    incr inset_faults
  }
}
set core_area [expr {[microns $width] * [microns [expr {$east_top - $bottom}]] + \
                     [microns $corner_x] * [microns [expr {$west_top - $east_top}]]}]
if {$inset_faults == 0} {
  note core [format "rows from %.3f to %.3f um in the west arm and to %.3f um in the east arm, %.1f um2" \
               [microns $bottom] [microns $west_top] [microns $east_top] $core_area]
}

# UTILIZATION
# The starting utilization is reported by the floorplan stage from the synthesized netlist. Scan
# flops, spare cells and repair buffers add to the cell area after that, so the placed figure stands
# higher.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < 48.0 || $utilization > 62.0} {
  fail utilization [format "%.1f%% of the core is used, outside 48%% to 62%%" $utilization]
} else {
  note utilization [format "%.1f%% of %.1f um2 (cells and macros)" $utilization $core_area]
}

# STARTING UTILIZATION
# The floorplan stage's figure: the synthesized netlist's cells and macros at their LEF masters'
# areas over the core that the rows span. The speed grade keeps release 1.2's core and may start at
# 53% at most, so that its speed comes from the logic's structure and not from larger cells.
set cell_area 0.0
set macro_area 0.0
set unknown {}
dict for {name count} $starting_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend unknown $name
    continue
  }
  set area [expr {$count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The spare and tie cells are added by the spare stage, so they come from the placed design.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [expr {$cell_area + $spare_area}]
set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set areas [format "cells %.1f um2 with %.1f um2 of spare and tie cells, macros %.1f um2" $cell_area $spare_area $macro_area]
if {[llength $unknown] > 0} {
  fail starting_utilization "the synthesized netlist instantiates [join $unknown {, }], which no LEF holds"
} elseif {$starting > $target_starting_utilization} {
  fail starting_utilization [format "%.2f%% of %.1f um2 at the start (%s), above %s%%" \
                               $starting $core_area $areas $target_starting_utilization]
} else {
  note starting_utilization [format "%.2f%% of %.1f um2 at the start (%s), at most %s%%" \
                               $starting $core_area $areas $target_starting_utilization]
}

# KEEP-OUT OVER THE NOTCH
set blocked 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $corner_x $corner_y $width $height]} {
    fail notch "instance [$inst getName] lies over the notch"
    incr blocked
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $corner_x $corner_y $width $height]} {
    fail notch "row [$row getName] reaches into the notch"
    incr blocked
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $corner_x $corner_y $width $height]} {
        fail notch "a [$net getName] wire on [[$box getTechLayer] getName] crosses the notch"
        incr blocked
      }
    }
  }
  # A routed design is read shape by shape, because a wire's bounding box is optional here.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire] {
      lassign $box x1 y1 x2 y2
      if {$x1 < $width && $x2 > $corner_x && $y1 < $height && $y2 > $corner_y} {
        fail notch "net [$net getName] is routed over the notch"
        incr blocked
        break
      }
    }
  }
}
if {$blocked == 0} {
  note notch "no cell, row or wire over the notch"
}

# MACROS
set macros [macro_instances]
set site [[lindex [$block getRows] 0] getSite]
set groups [dict create north_west {} south_east {} replay {} queue {}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail macros "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail macros "$name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] % [$site getWidth] != 0 || [$box yMin] % [$site getHeight] != 0} {
    fail macros "$name is off the placement grid"
  }
  if {[regexp -- $::env(TABLE_MACRO_REGEX) $name -> way]} {
    if {$way in $::env(NORTH_WEST_WAYS)} {
      dict lappend groups north_west $inst
    } elseif {$way in $::env(SOUTH_EAST_WAYS)} {
      dict lappend groups south_east $inst
    } else {
      fail macros "$name belongs to no block"
    }
  } elseif {[regexp -- $::env(REPLAY_MACRO_REGEX) $name]} {
    dict lappend groups replay $inst
  } elseif {[regexp -- $::env(QUEUE_MACRO_REGEX) $name]} {
    dict lappend groups queue $inst
  } else {
    fail macros "$name belongs to no group"
  }
}

proc group_box {insts} {
  set box {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                 [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
  }
  return $box
}

# Each macro's pin edge faces its partner across a channel: an MY macro has an R0 macro just east
# of it in the same row, and the other way round.
proc facing {insts channel} {
  set unpaired {}
  foreach inst $insts {
    set box [$inst getBBox]
    set partner 0
    foreach other $insts {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} {
        continue
      }
      if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      } else {
        continue
      }
      if {$gap > 0 && $gap <= $channel} {
        set partner 1
      }
    }
    if {!$partner} {
      lappend unpaired [$inst getName]
    }
  }
  return $unpaired
}

set row_height [$site getHeight]
set channel [expr {[dbu $::env(MACRO_CHANNEL)] + [$site getWidth]}]
foreach group {north_west south_east replay queue} count {8 8 2 2} {
  set insts [dict get $groups $group]
  if {[llength $insts] != $count} {
    fail macros "$group has [llength $insts] macros, not $count"
    continue
  }
  set unpaired [facing $insts $channel]
  if {[llength $unpaired] > 0} {
    fail macros "$group: no facing partner for $unpaired"
  }
}

lassign [group_box [dict get $groups north_west]] x1 y1 x2 y2
# Macro rows start on the M4 track grid (MACRO_Y_STEP), so the north edge may stand off by less than one step.
if {$x1 != 0 || $height - $y2 >= [dbu $::env(MACRO_Y_STEP)] || $x2 >= $corner_x} {
  fail macros "the north-west block is not flush with the north and west edges"
} else {
  note macros [format "north-west block %.1f by %.1f um in its corner" [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]]]
}
set north_west_bottom $y1
lassign [group_box [dict get $groups south_east]] x1 y1 x2 y2
if {$y1 != 0 || $width - $x2 >= [$site getWidth] || $y2 + [dbu 14] > $corner_y} {
  fail macros "the south-east block is not flush with the south and east edges, under the notch with rows to spare"
} else {
  note macros [format "south-east block %.1f by %.1f um in its corner, %.1f um below the notch" \
                 [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] [microns [expr {$corner_y - $y2}]]]
}
set south_east_west $x1
foreach group {replay queue} {
  lassign [group_box [dict get $groups $group]] x1 y1 x2 y2
  set dx [expr {max(0, max($x1 - $corner_x, $corner_x - $x2))}]
  set dy [expr {max(0, max($y1 - $corner_y, $corner_y - $y2))}]
  set distance [microns [expr {round(hypot($dx, $dy))}]]
  if {$distance > 60} {
    fail macros [format "the %s pair stands %.1f um from the notch's inner corner" $group $distance]
  } else {
    note macros [format "%s pair %.1f um from the notch's inner corner" $group $distance]
  }
}

set slivers 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [dbu 14]} {
    incr slivers
  }
}
if {$slivers > 0} {
  fail macros "$slivers rows are shorter than 14 um, too short for taps"
}

# SRAM CLOCK GATES
set gate_faults 0
set farthest_gate 0
foreach inst $macros {
  set name [$inst getName]
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$pin getNet]
  set gates {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  if {[llength $gates] != 1} {
    fail sram_gates "$name's clock pin is driven by [llength $gates] clock gates, not one"
    incr gate_faults
    continue
  }
  set gate [lindex $gates 0]
  set master [[$gate getMaster] getName]
  if {$master ne $target_sram_gate} {
    fail sram_gates "[$gate getName] is $master, not $target_sram_gate"
    incr gate_faults
  }
  if {[$gate getPlacementStatus] ni {FIRM LOCKED}} {
    fail sram_gates "[$gate getName] is [$gate getPlacementStatus], not fixed beside its SRAM"
    incr gate_faults
  }
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$gate getBBox]
  set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
  set farthest_gate [expr {max($farthest_gate, $distance)}]
  if {$distance > $target_sram_gate_distance} {
    fail sram_gates [format "%s is %.1f um from %s's clock pin, over %d um" [$gate getName] $distance $name $target_sram_gate_distance]
    incr gate_faults
  }
}
if {$gate_faults == 0} {
  note sram_gates [format "%d SRAM clock gates of %s, fixed, the farthest %.1f um from its clock pin" \
                     [llength $macros] $target_sram_gate $farthest_gate]
}

# PINS
# Each interface keeps to its own stretch of edge. Pins on a horizontal edge use vertical layers,
# and pins on a vertical edge horizontal ones.
proc pin_side {box} {
  global corner_x corner_y
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    return [list west $y]
  }
  if {[$box yMin] == 0} {
    return [list south $x]
  }
  if {[$box yMax] == $corner_y && [$box xMin] >= $corner_x} {
    return [list notch_south $x]
  }
  if {[$box xMax] == $corner_x && [$box yMin] >= $corner_y} {
    return [list notch_west $y]
  }
  return [list elsewhere 0]
}

# The west edge below the north-west block is split in halves: learn above, lookup and result below.
set middle [expr {$north_west_bottom / 2}]
set reaches [dict create \
  west_upper [list west $middle $north_west_bottom] \
  west_lower [list west 0 $middle] \
  notch_south [list notch_south $corner_x $width] \
  notch_west [list notch_west $corner_y $height] \
  south [list south 0 $south_east_west]]
set stretches {}
foreach {patterns reach} $target_edges {
  lappend stretches $patterns {*}[dict get $reaches $reach]
}
set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail pins "$name has [llength $bpins] pins"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  lassign [pin_side $box] side position
  set layer [$box getTechLayer]
  set found 0
  foreach {patterns want low high} $stretches {
    foreach pattern $patterns {
      if {!$found && [string match $pattern $name]} {
        set found 1
        dict incr counts $want
        if {$side ne $want || $position < $low || $position > $high} {
          fail pins [format "%s is on the %s edge at %.3f um, not on the %s edge from %.3f to %.3f um" \
                       $name $side [microns $position] $want [microns $low] [microns $high]]
        }
        set across [expr {$side in {west notch_west} ? "HORIZONTAL" : "VERTICAL"}]
        if {[$layer getDirection] ne $across || [$layer getRoutingLevel] > 7} {
          fail pins "$name is on [$layer getName], which does not run across its edge below M8"
        }
      }
    }
  }
  if {!$found} {
    fail pins "$name belongs to no interface"
  }
}
note pins "by edge: $counts"

# ROUTING LAYERS
set top_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_layer [$layer getName]
  }
}
if {$top_layer ne [lindex $target_layers 1]} {
  fail layers "the technology's top routing layer is $top_layer"
} else {
  note layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), technology up to $top_layer"
}
set straps 0
foreach {net_name centre} $target_strap_centres {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      incr straps
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($middle - [dbu $centre]) % [dbu $target_strap_pitch] != 0} {
        fail layers "$net_name M7 strap at [microns $middle] um is off the chip's pitch"
      }
    }
  }
}
if {$straps == 0} {
  fail layers "no M7 straps"
}

# SCAN CHAINS
# Each chain is traced in the placed netlist from scan_in[i] to scan_out[i], through the buffers and
# inverter pairs that repair put in, and compared with the stitched list.
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {!$inverted} {
          lappend loads $inst
        }
        continue
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set flip [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return [list $loads $ports]
}

# Spare flops stay off the chains until a fix uses one, and then join a chain like any scan flop.
set scan_flops [dict create]
set spare_flops {}
set used_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $used_spares $name]} {
    lappend used_flops $name
    dict set scan_flops $name $inst
  } elseif {[string match spare_* $name]} {
    lappend spare_flops $name
  } else {
    dict set scan_flops $name $inst
  }
}

set seen [dict create]
set early_hops {}
set chain_count [dict size $chains]
if {$chain_count != $target_chains} {
  fail chains "$chain_count chains listed, not $target_chains"
}
for {set index 0} {$index < $target_chains} {incr index} {
  set want_domain [lindex $target_domains [expr {$index == $target_reg_chain}]]
  set listed {}
  if {[dict exists $chains $index]} {
    foreach item [dict get $chains $index] {
      lappend listed [lindex $item 1]
    }
  }

  set traced {}
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set ending ""
  while {$net ne "NULL" && [llength $traced] <= [dict size $scan_flops]} {
    lassign [scan_loads $net] loads ending
    if {[llength $ending] > 0 && [llength $loads] > 0} {
      fail chains "chain $index reaches $ending after [llength $traced] flops and goes on"
    }
    if {[llength $loads] != 1} {
      if {[llength $loads] > 1} {
        fail chains "chain $index forks after [llength $traced] flops"
      }
      break
    }
    set inst [lindex $loads 0]
    lappend traced [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {"scan_out\[$index\]" ni $ending} {
    fail chains "chain $index ends at '$ending', not scan_out\[$index\]"
  }
  if {$traced ne $listed} {
    fail chains "chain $index in the netlist ([llength $traced] flops) differs from the list ([llength $listed] flops)"
  }

  set domains {}
  foreach name $traced {
    dict set seen $name 1
    set inst [$block findInst $name]
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    if {[clock_source [$inst findITerm SE]] ne "scan_en"} {
      fail chains "$name does not take its scan enable from scan_en"
    }
  }
  if {$domains ne [list $want_domain]} {
    fail chains "chain $index holds flops of $domains, not $want_domain alone"
  }

  set last [lindex $traced end]
  if {[regexp -- $::env(SYNC_FIRST_STAGE_REGEX) $last]} {
    fail chains "chain $index ends on synchronizer first stage $last"
  }
  foreach name $traced next [lrange $traced 1 end] {
    if {[regexp -- $::env(SYNC_FIRST_STAGE_REGEX) $name]} {
      set follower [follower [$block findInst $name]]
      if {$follower eq "" || $next ne [$follower getName]} {
        fail chains "synchronizer first stage $name is followed by '$next' in chain $index, not by its second stage"
      }
      continue
    }
    if {$next eq ""} {
      continue
    }
    lassign [clock_branch [[$block findInst $name] findITerm CLK]] from from_gates
    lassign [clock_branch [[$block findInst $next] findITerm CLK]] to to_gates
    if {$from_gates < $to_gates} {
      lappend early_hops "$name ($from) into $next ($to) in chain $index"
    }
  }
}

# A hop from a flop behind fewer clock gates into one behind more launches before the capture clock
# arrives, and costs hold slack at FF. The stitch can always order the branches the other way.
if {[llength $early_hops] > 0} {
  fail chains "a hop from an earlier clock branch into a gated one in [llength $early_hops] places, first [lindex $early_hops 0]"
}
# A scan output driven straight from a synchronizer's first stage, whatever the chain list says
foreach name [dict keys $scan_flops] {
  if {[regexp -- $::env(SYNC_FIRST_STAGE_REGEX) $name]} {
    set ports [lindex [scan_loads [[[dict get $scan_flops $name] findITerm QN] getNet]] 1]
    if {[llength $ports] > 0} {
      fail chains "synchronizer first stage $name drives $ports"
    }
  }
}

# USED AND UNUSED SPARE FLOPS
set chain_of [dict create]
dict for {index items} $chains {
  foreach item $items {
    dict set chain_of [lindex $item 1] $index
  }
}
foreach name $spare_flops {
  if {[dict exists $seen $name]} {
    fail chains "spare flop $name is on a chain, but it is not listed as used"
  }
}
set used_chains {}
foreach name $used_flops {
  if {![dict exists $seen $name]} {
    fail chains "used spare flop $name is on no chain in the netlist"
  }
  if {[dict exists $chain_of $name]} {
    lappend used_chains [dict get $chain_of $name]
  } else {
    fail chains "used spare flop $name is not in the chain list"
  }
}

set stitched 0
set missing 0
dict for {name inst} $scan_flops {
  if {[dict exists $seen $name]} {
    incr stitched
  } elseif {$name ni $used_flops} {
    incr missing
  }
}
if {$missing != 0} {
  fail chains "$missing scan flops are on no chain"
}
set used_note [expr {[llength $used_flops] > 0 ? ", used spare flops [join $used_flops {, }] on chains [join $used_chains {, }]" : ""}]
note chains "$chain_count chains over $stitched of [dict size $scan_flops] scan flops$used_note,\
             [llength $spare_flops] spare flops on none"

# SPARE CELLS
# Spares are named spare_cNN_MASTER_K in control cluster NN and spare_dNN_MASTER_K in lookup-path
# cluster NN. Each cluster has its tie cells spare_xNN_tie_low_K and spare_xNN_tie_high, and its tie
# nets spare_xNN_low_K.
proc fail_list {item faults} {
  foreach fault [lrange $faults 0 9] {
    fail $item $fault
  }
  if {[llength $faults] > 10} {
    fail $item "[expr {[llength $faults] - 10}] more like these"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points {x y ...} in square bins, so that a search round a point reads only the bins it touches
proc bin_points {points size} {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {$x / $size}] [expr {$y / $size}]" $point
  }
  return $bins
}

proc points_near {bins size x y radius} {
  set found {}
  for {set i [expr {($x - $radius) / $size}]} {$i <= ($x + $radius) / $size} {incr i} {
    for {set j [expr {($y - $radius) / $size}]} {$j <= ($y + $radius) / $size} {incr j} {
      if {[dict exists $bins "$i $j"]} {
        lappend found {*}[dict get $bins "$i $j"]
      }
    }
  }
  return $found
}

set kind_names {c control d lookup}
set spare_masters [lsort -unique [concat [dict keys [dict get $target_spare_base control]] \
                                    [dict keys $target_spare_fix] TIELOx1 TIEHIx1]]
set cluster_kinds [dict create]
set cluster_counts [dict create]
set cluster_cells [dict create]
set cluster_inputs [dict create]
set spare_insts {}
set spare_points {}
set tie_insts {}
set mix_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_([cd])[0-9]+)_(tie_high|tie_low_[0-9]+|([A-Za-z0-9]+)_[0-9]+)$} $name -> cluster kind role family]} {
    lappend mix_faults "$name does not follow the spare names"
    continue
  }
  set master [[$inst getMaster] getName]
  regsub {_ASAP7.*$} $master {} short
  set named [expr {$role eq "tie_high" ? "TIEHIx1" : [string match tie_low_* $role] ? "TIELOx1" : $family}]
  if {$short ni $spare_masters} {
    lappend mix_faults "$name is a $master, which is no spare master"
  } elseif {$master ne "$named$target_spare_suffix"} {
    lappend mix_faults "$name is a $master, not $named$target_spare_suffix"
  }
  dict set cluster_kinds $cluster $kind
  dict lappend cluster_cells $cluster $inst
  dict set cluster_counts $cluster $short \
    [expr {[dict exists $cluster_counts $cluster $short] ? [dict get $cluster_counts $cluster $short] + 1 : 1}]
  if {$short in {TIELOx1 TIEHIx1}} {
    lappend tie_insts $inst
    continue
  }
  lappend spare_insts $inst
  lappend spare_points [concat [centre $inst] $short $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      dict incr cluster_inputs $cluster
    }
  }
}

# A used spare no longer counts for the cover or the reach, because a later fix can take only the
# unused ones.
set unused_points {}
foreach point $spare_points {
  if {![dict exists $used_spares [lindex $point 3]]} {
    lappend unused_points $point
  }
}
set spare_word [expr {$fix_given ? "unused spare" : "spare"}]

# Registers, found by their units' instance names, with the control ports anchor the reach
set registers {}
set anchors {}
set placed_cells 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr placed_cells
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  set point [centre $inst]
  lappend cells [concat $point [list $name]]
  if {[$inst findITerm SI] ne "NULL"} {
    set unit [lindex [split $name .] 0]
    lappend registers [concat $point [expr {$unit in $target_lookup_units}]]
    if {$unit in $target_control_units} {
      lappend anchors [concat $point [list $name]]
    }
  }
}
set control_registers [llength $anchors]
foreach bterm [$block getBTerms] {
  foreach pattern $target_control_ports {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                         "port [$bterm getName]"]
      break
    }
  }
}

# MIX
# Every cluster has at least its kind's base, spare masters only, one high tie and enough low ties
# for its inputs. Its kind must agree with the registers round its centroid.
proc lookup_share {bins size x y radius} {
  set all 0
  set lookup 0
  foreach register [points_near $bins $size $x $y $radius] {
    lassign $register register_x register_y is_lookup
    if {($register_x - $x) ** 2 + ($register_y - $y) ** 2 <= $radius ** 2} {
      incr all
      incr lookup $is_lookup
    }
  }
  return [list $all $lookup]
}

set kind_radius [dbu $target_kind_radius]
set register_bins [bin_points $registers $kind_radius]
set kind_counts {c 0 d 0}
set shares {c {} d {}}
dict for {cluster kind} $cluster_kinds {
  dict incr kind_counts $kind
  set counts [dict get $cluster_counts $cluster]
  set kind_name [dict get $kind_names $kind]
  dict for {family need} [dict get $target_spare_base $kind_name] {
    set have [expr {[dict exists $counts $family] ? [dict get $counts $family] : 0}]
    if {$have < $need} {
      lappend mix_faults "$cluster has $have $family, and the $kind_name base needs $need"
    }
  }
  set high [expr {[dict exists $counts TIEHIx1] ? [dict get $counts TIEHIx1] : 0}]
  set low [expr {[dict exists $counts TIELOx1] ? [dict get $counts TIELOx1] : 0}]
  set inputs [expr {[dict exists $cluster_inputs $cluster] ? [dict get $cluster_inputs $cluster] : 0}]
  set need [expr {($inputs + $target_tie_fanout - 1) / $target_tie_fanout}]
  if {$high != 1} {
    lappend mix_faults "$cluster has $high TIEHIx1, not 1"
  }
  if {$low < $need} {
    lappend mix_faults "$cluster has $low TIELOx1 for $inputs inputs, fewer than $need"
  }
  set size [expr {[tcl::mathop::+ {*}[dict values $counts]] - $high - $low}]
  if {$size > $target_cluster_cells} {
    lappend mix_faults "$cluster has $size spare cells, more than $target_cluster_cells"
  }

  set sum_x 0
  set sum_y 0
  set members [dict get $cluster_cells $cluster]
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lassign [lookup_share $register_bins $kind_radius $x $y $kind_radius] all lookup
  set share [expr {$all > 0 ? 100.0 * $lookup / $all : 0.0}]
  set where [format "%.1f %.1f um" [microns $x] [microns $y]]
  if {$kind eq "c" && $all == 0} {
    lappend mix_faults "control cluster $cluster at $where has no register within $target_kind_radius um"
  } elseif {$kind eq "c" && $share > $target_lookup_share + $target_kind_slack} {
    lappend mix_faults [format "control cluster %s at %s has %.0f%% lookup-path registers of %d within %s um, over %s%%" \
                          $cluster $where $share $all $target_kind_radius [expr {$target_lookup_share + $target_kind_slack}]]
  } elseif {$kind eq "d" && $all > 0 && $share < $target_lookup_share - $target_kind_slack} {
    lappend mix_faults [format "lookup-path cluster %s at %s has %.0f%% lookup-path registers of %d within %s um, under %s%%" \
                          $cluster $where $share $all $target_kind_radius [expr {$target_lookup_share - $target_kind_slack}]]
  }
  if {$all > 0} {
    dict lappend shares $kind $share
  }
}
if {[dict size $cluster_kinds] == 0} {
  lappend mix_faults "the design has no spare cells"
}
set spare_share [expr {100.0 * ([llength $spare_insts] + [llength $tie_insts]) / $placed_cells}]
note spare_mix [format "%d clusters (%d control, %d lookup path), %d spare cells and %d tie cells, %.1f%% of %d placed cells" \
                  [dict size $cluster_kinds] [dict get $kind_counts c] [dict get $kind_counts d] \
                  [llength $spare_insts] [llength $tie_insts] $spare_share $placed_cells]
fail_list spare_mix $mix_faults
if {[llength $mix_faults] == 0} {
  set highest [tcl::mathfunc::max 0 {*}[dict get $shares c]]
  set lowest [tcl::mathfunc::min 100 {*}[dict get $shares d]]
  note spare_mix [format "lookup-path registers within %s um: at most %.0f%% round control clusters,\
                          at least %.0f%% round lookup-path ones with registers near" $target_kind_radius $highest $lowest]
}

# The lookup path gets fewer spares than the control logic: within the kind radius, a lookup-path
# register must see fewer spare cells on average than a control register.
set density_bins [bin_points $spare_points $kind_radius]
set seen [dict create 0 {0 0} 1 {0 0}]
foreach register $registers {
  lassign $register x y is_lookup
  set near 0
  foreach spare [points_near $density_bins $kind_radius $x $y $kind_radius] {
    if {hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y) <= $kind_radius} {
      incr near
    }
  }
  lassign [dict get $seen $is_lookup] total count
  dict set seen $is_lookup [list [expr {$total + $near}] [expr {$count + 1}]]
}
lassign [dict get $seen 1] lookup_total lookup_count
lassign [dict get $seen 0] other_total other_count
if {$lookup_count == 0 || $other_count == 0} {
  fail spare_mix "no lookup-path or no other registers to compare the spares round them"
} else {
  set lookup_mean [expr {double($lookup_total) / $lookup_count}]
  set other_mean [expr {double($other_total) / $other_count}]
  if {$lookup_mean >= $other_mean} {
    fail spare_mix [format "a lookup-path register sees %.1f spare cells within %s um, a control register %.1f" \
                      $lookup_mean $target_kind_radius $other_mean]
  } else {
    note spare_mix [format "a lookup-path register sees %.1f spare cells within %s um on average, any other register %.1f" \
                      $lookup_mean $target_kind_radius $other_mean]
  }
}

# COVER
# The nearest spare of each cell is searched in the bins round it, and among all spares where none
# lies within the target.
proc cover {cells spares radius} {
  set bins [bin_points $spares $radius]
  set limit [expr {$radius ** 2}]
  set worst {-1 {}}
  set beyond {}
  foreach cell $cells {
    lassign $cell x y name
    set best -1
    foreach spare [points_near $bins $radius $x $y $radius] {
      lassign $spare spare_x spare_y
      set distance [expr {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    if {$best < 0 || $best > $limit} {
      set best -1
      foreach spare $spares {
        lassign $spare spare_x spare_y
        set distance [expr {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
      lappend beyond [list $best $name]
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $name]
    }
  }
  return [list $worst $beyond]
}

if {[llength $unused_points] == 0} {
  fail spare_cover "no $spare_word cell to cover the design"
} else {
  lassign [cover $cells $unused_points [dbu $target_spare_cover]] worst beyond
  set faults {}
  foreach item [lsort -integer -decreasing -index 0 $beyond] {
    lassign $item distance name
    lappend faults [format "%s is %.1f um from the nearest %s, over %s um" $name [microns [expr {sqrt($distance)}]] \
                      $spare_word $target_spare_cover]
  }
  fail_list spare_cover $faults
  if {[llength $faults] == 0} {
    note spare_cover [format "%d cells within %s um of a%s %s, the farthest %s at %.1f um" [llength $cells] \
                        $target_spare_cover [expr {$fix_given ? "n" : ""}] $spare_word [lindex $worst 1] \
                        [microns [expr {sqrt([lindex $worst 0])}]]]
  }
}

# REACH
# Each control register and control port must find the planned fix, type for type, among the
# spares within the target. The bins are half the radius wide.
proc reach {registers bins size radius fix} {
  set limit [expr {$radius ** 2}]
  set tightest {}
  set short {}
  foreach register $registers {
    lassign $register x y name
    set have [dict create]
    foreach spare [points_near $bins $size $x $y $radius] {
      lassign $spare spare_x spare_y family
      if {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2 <= $limit} {
        dict incr have $family
      }
    }
    set margin {}
    dict for {family need} $fix {
      set count [expr {[dict exists $have $family] ? [dict get $have $family] : 0}]
      if {$count < $need} {
        lappend short [list $name $family $count $need]
      }
      if {$margin eq "" || $count - $need < [lindex $margin 0]} {
        set margin [list [expr {$count - $need}] $family $count $need $name]
      }
    }
    if {$tightest eq "" || [lindex $margin 0] < [lindex $tightest 0]} {
      set tightest $margin
    }
  }
  return [list $short $tightest]
}

set reach_radius [dbu $target_spare_reach]
set size [expr {$reach_radius / 2}]
lassign [reach $anchors [bin_points $spare_points $size] $size $reach_radius $target_spare_fix] short tightest
set faults {}
foreach item $short {
  lassign $item name family count need
  lappend faults "$name finds $count $family within $target_spare_reach um, and the fix needs $need"
}
fail_list spare_reach $faults
if {$control_registers == 0} {
  fail spare_reach "no control register found"
} elseif {[llength $faults] == 0 && !$fix_given} {
  lassign $tightest margin family count need name
  note spare_reach "$control_registers control registers and [expr {[llength $anchors] - $control_registers}] control ports\
                    find the fix within $target_spare_reach um, the tightest $name with $count $family for the fix's $need"
}

# After a metal fix, an anchor that found the whole set before and lacks part of it among the unused
# spares is reported, not failed: the set is planned for one fix, and this one has taken its cells.
if {$fix_given && $control_registers > 0} {
  lassign [reach $anchors [bin_points $unused_points $size] $size $reach_radius $target_spare_fix] left tightest
  set short_before [dict create]
  foreach item $short {
    dict set short_before [lrange $item 0 1] 1
  }
  set remaining [dict create]
  set by_family [dict create]
  foreach item $left {
    lassign $item name family count need
    if {![dict exists $short_before [list $name $family]]} {
      dict lappend remaining $name "$count of $need $family"
      dict incr by_family $family
    }
  }
  if {[dict size $remaining] == 0} {
    lassign $tightest margin family count need name
    note spare_reach "$control_registers control registers and [expr {[llength $anchors] - $control_registers}] control ports\
                      find the fix among the unused spares within $target_spare_reach um, the tightest $name with\
                      $count $family for the fix's $need"
  } else {
    set counts [join [lmap {family anchors_short} $by_family {string cat "$family short at $anchors_short"}] {, }]
    note spare_reach "[dict size $remaining] of [llength $anchors] anchors find less than the whole fix among the unused\
                      spares within $target_spare_reach um since the metal fix: $counts"
    set shown 0
    dict for {name lacking} $remaining {
      if {[incr shown] > 40} {
        note spare_reach "[expr {[dict size $remaining] - 40}] more anchors like these"
        break
      }
      note spare_reach "$name finds [join $lacking {, }]"
    }
  }
}

# TIES
# Every spare input is on a tie net of its own cluster, driven by one of its TIELO cells, except a
# flop's clock, which is on clk_core's ungated tree. A clock gate counts as a cell with a CLK pin.
proc clock_gates {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
      lappend gates [$inst getName]
    } else {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $gates
}

set tie_nets [dict create]
set tie_faults {}
foreach net [$block getNets] {
  if {![regexp {^(spare_[cd][0-9]+)_low_[0-9]+$} [$net getName] -> cluster]} {
    continue
  }
  dict set tie_nets [$net getName] $net
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[$iterm isInputSignal]} {
      incr loads
      if {![string match ${cluster}_* [$inst getName]]} {
        lappend tie_faults "[$net getName] ties [$inst getName]/[[$iterm getMTerm] getName], which is no spare of $cluster"
      }
    }
  }
  if {[llength $drivers] != 1 || ![string match ${cluster}_tie_low_* [[lindex $drivers 0] getName]] ||
      [llength [$net getBTerms]] > 0} {
    lappend tie_faults "[$net getName] is driven by [lmap inst $drivers {$inst getName}] and [llength [$net getBTerms]] ports,\
                        not by one TIELO of $cluster"
  }
  if {$loads > $target_tie_fanout} {
    lappend tie_faults "[$net getName] ties $loads inputs, more than $target_tie_fanout"
  }
}

set clock_pins 0
set tied_pins 0
foreach inst $spare_insts {
  set name [$inst getName]
  if {[dict exists $used_spares $name]} {
    continue
  }
  regexp {^spare_[cd][0-9]+} $name cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend tie_faults "$name/$pin is open"
    } elseif {$pin eq "CLK"} {
      set source [clock_source $iterm]
      set gates [clock_gates $iterm]
      if {$source ne [lindex $target_domains 0]} {
        lappend tie_faults "$name/CLK is on [$net getName], from '$source', not from [lindex $target_domains 0]"
      } elseif {[llength $gates] > 0} {
        lappend tie_faults "$name/CLK is on [$net getName], gated by [lindex $gates 0]"
      }
      incr clock_pins
    } elseif {![dict exists $tie_nets [$net getName]] || ![string match ${cluster}_low_* [$net getName]]} {
      lappend tie_faults "$name/$pin is on [$net getName], not on a tie net of $cluster"
    } else {
      incr tied_pins
    }
  }
}
set used_aside [expr {$fix_given ? ", the [dict size $used_spares] used spares aside" : ""}]
fail_list spare_ties $tie_faults
if {[llength $tie_faults] == 0} {
  note spare_ties "$tied_pins inputs on [dict size $tie_nets] tie nets of their own clusters, at most $target_tie_fanout each,\
                   $clock_pins flop clocks on [lindex $target_domains 0]$used_aside"
}

# OUTPUTS
# A net's loads are its input pins and its ports.
proc net_loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set output_faults {}
set outputs 0
foreach inst [concat $spare_insts $tie_insts] {
  if {[string match *_tie_low_* [$inst getName]] || [dict exists $used_spares [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set loads [net_loads [$iterm getNet]]
    if {$loads > 0} {
      lappend output_faults "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName], which has\
                             [expr {$loads == 1 ? "a load" : "$loads loads"}]"
    }
  }
}
fail_list spare_outputs $output_faults
if {[llength $output_faults] == 0} {
  note spare_outputs "$outputs spare and high tie outputs open or unloaded$used_aside"
}

# KEEPING
# A tree builder's buffer on clk_core's port net shows that the clock tree is built, and from then
# on the spare flops are dont_touch as well.
set root [[$block findBTerm [lindex $target_domains 0]] getNet]
set tree_built 0
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
if {$from_def} {
  fail spare_dont_touch "cannot be checked from a DEF, which keeps no dont_touch, so the check needs the database in FLOORPLAN_ODB"
} else {
  set keep_faults {}
  set kept 0
  foreach inst [concat $spare_insts $tie_insts] {
    if {!$tree_built && [$inst findITerm SI] ne "NULL"} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      incr kept
    } else {
      lappend keep_faults "[$inst getName] is not dont_touch"
    }
  }
  dict for {name net} $tie_nets {
    if {[$net isDoNotTouch]} {
      incr kept
    } else {
      lappend keep_faults "tie net $name is not dont_touch"
    }
  }
  fail_list spare_dont_touch $keep_faults
  if {[llength $keep_faults] == 0} {
    set flops [expr {$tree_built ? "flops included now that the clock tree is built" : "flops free until the clock tree"}]
    note spare_dont_touch "$kept spare cells, tie cells and tie nets dont_touch, $flops"
  }
}

# KEEP-OUT
# No spare in the notch or in a macro's halo, the box round the macro that the floorplan cuts the
# rows by.
set zones [list [list "the notch" $corner_x $corner_y $width $height]]
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                   [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set keepout_faults {}
foreach inst [concat $spare_insts $tie_insts] {
  foreach zone $zones {
    if {[overlaps [$inst getBBox] {*}[lrange $zone 1 end]]} {
      lappend keepout_faults "[$inst getName] lies in [lindex $zone 0]"
    }
  }
}
fail_list spare_keepout $keepout_faults
if {[llength $keepout_faults] == 0} {
  note spare_keepout [format "no spare in the notch or in the %d macros' halos of %.2f by %.2f um" \
                        [llength $macros] $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}

# USED SPARES
# A listed spare is taken as the plan describes: every input cut from the ties and wired to the
# fix's nets, the output wired to its loads, and the cell still dont_touch.
proc tie_driven {net} {
  if {[regexp {^spare_[cd][0-9]+_low_[0-9]+$} [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {$fix_given} {
  set used_faults {}
  set used_gates 0
  set farthest {}
  dict for {name item} $used_spares {
    lassign $item listed_master role distance
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend used_faults "$name ($role) is not in the design"
      continue
    }
    if {$inst ni $spare_insts} {
      lappend used_faults "$name ($role) is no spare gate or flop"
      continue
    }
    regsub {_ASAP7.*$} [[$inst getMaster] getName] {} short
    if {$short ne $listed_master} {
      lappend used_faults "$name is a $short, and the list has $listed_master"
    }
    if {[$inst findITerm SI] eq "NULL"} {
      incr used_gates
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend used_faults "$name/$pin is open"
        } elseif {[tie_driven $net]} {
          lappend used_faults "$name/$pin is still on tie net [$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && [net_loads $net] == 0} {
        lappend used_faults "$name/$pin has no load"
      }
    }
    if {!$from_def && ![$inst isDoNotTouch]} {
      lappend used_faults "$name ($role) is not dont_touch"
    }
    if {$distance > $target_spare_reach} {
      lappend used_faults "$name is $distance um from the logic that it joins, beyond $target_spare_reach um"
    }
    if {$farthest eq "" || $distance > [lindex $farthest 0]} {
      set farthest [list $distance $name]
    }
  }
  if {$from_def} {
    lappend used_faults "the used spares' dont_touch cannot be checked from a DEF, which keeps none"
  }
  fail_list spare_used $used_faults
  if {[dict size $used_spares] == 0} {
    note spare_used "$::env(SPARE_USED_FILE) lists no spare"
  } elseif {[llength $used_faults] == 0} {
    note spare_used "[dict size $used_spares] spares ($used_gates gates, [expr {[dict size $used_spares] - $used_gates}] flops)\
                     of their listed masters, every input off the ties and every output loaded, dont_touch, the farthest\
                     [lindex $farthest 1] at [lindex $farthest 0] um from its logic"
  }
}

# REVISION PAIRS
# Each bit is a TIEHI and a TIELO abutting in a row, the high cell to the west, locked and
# dont_touch. Exactly one of them drives the bit's net, and the other's output is open.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp -- $::env(REVISION_CELL_REGEX) [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
set revision_faults {}
foreach bit [dict keys $pairs] {
  if {$bit >= $target_revision_bits} {
    lappend revision_faults "bit $bit is past the $target_revision_bits bits"
  }
}
set value 0
for {set bit 0} {$bit < $target_revision_bits} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    lappend revision_faults "bit $bit lacks its high or low cell"
    continue
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  if {![string match TIEHIx1_* [[$high getMaster] getName]] || ![string match TIELOx1_* [[$low getMaster] getName]]} {
    lappend revision_faults "bit $bit is a [[$high getMaster] getName] and a [[$low getMaster] getName], not TIEHIx1 and TIELOx1"
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || [$high_box yMax] != [$low_box yMax] || [$high_box xMax] != [$low_box xMin]} {
    lappend revision_faults [format "bit %d's cells do not abut in a row, high to the west: high at %.3f %.3f um, low at %.3f %.3f um" \
                               $bit [microns [$high_box xMin]] [microns [$high_box yMin]] [microns [$low_box xMin]] [microns [$low_box yMin]]]
  }
  # A DEF writes LOCKED as FIXED, which reads back as FIRM.
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ni [expr {$from_def ? {LOCKED FIRM} : {LOCKED}}]} {
      lappend revision_faults "[$inst getName] is [$inst getPlacementStatus], not LOCKED"
    }
    if {!$from_def && ![$inst isDoNotTouch]} {
      lappend revision_faults "[$inst getName] is not dont_touch"
    }
  }
  set high_net [[$high getFirstOutput] getNet]
  set low_net [[$low getFirstOutput] getNet]
  set high_loads [net_loads $high_net]
  set low_loads [net_loads $low_net]
  if {($high_loads > 0) == ($low_loads > 0)} {
    lappend revision_faults "bit $bit has loads on both cells' outputs or on neither ($high_loads high, $low_loads low)"
    continue
  }
  set net [expr {$high_loads > 0 ? $high_net : $low_net}]
  if {!$from_def && ![$net isDoNotTouch]} {
    lappend revision_faults "bit $bit's net [$net getName] is not dont_touch"
  }
  set value [expr {$value | (($high_loads > 0) << $bit)}]
}
if {$value != $target_revision} {
  lappend revision_faults [format "the bits read 0x%04X, and REVISION in %s is 0x%04X" $value $revision_package $target_revision]
}
if {$from_def} {
  lappend revision_faults "the pairs' dont_touch cannot be checked from a DEF, which keeps none"
}
fail_list revision $revision_faults
if {[llength $revision_faults] == 0} {
  note revision [format "%d pairs abutting, locked and dont_touch, one cell of each driving its bit, reading 0x%04X as in %s" \
                   $target_revision_bits $value $revision_package]
}

# VERDICT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
