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
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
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

# A test case may change the design, the chain list or the netlist's instances here, to show that
# the check catches it.
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "Applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

# SETTINGS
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
  SCAN_REG_CLOCK [lindex $target_domains 1]]
set differing 0
foreach {name value} $settings {
  if {![info exists ::env($name)]} {
    fail settings "$name is not set"
    incr differing
  } elseif {[string is double -strict $value] ? $::env($name) != $value : $::env($name) ne $value} {
    fail settings "$name is $::env($name), not $value"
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
# flops and repair buffers add to the cell area after that, so the placed figure stands higher.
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
set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set areas [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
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

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}

set seen [dict create]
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
    }
  }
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

set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$missing != 0} {
  fail chains "$missing scan flops are on no chain"
}
note chains "$chain_count chains over [dict size $seen] of [dict size $scan_flops] scan flops"

# VERDICT
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
