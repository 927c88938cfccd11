source flow/util.tcl
load_design $::env(NETLIST)
set block [ord::get_db_block]

# OUTLINE SIZE
# The outline was sized at RTL freeze from the first netlist's cell and macro area at the starting
# utilization, the box over the L at the specification's aspect ratio and rounded up to whole rows
# and sites, and is frozen since: its size is a limit of the specification. The areas are printed
# here so that the starting utilization over the core can be read off each run.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
foreach {name value step} [list width $width $site_width height $height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    flow_error "the outline $name of $value um is not a whole number of $step um steps"
  }
}
set notch_width [expr {round($::env(NOTCH_WIDTH_SHARE) * $width / $site_width) * $site_width}]
set notch_height [expr {round($::env(NOTCH_HEIGHT_SHARE) * $height / $row_height) * $row_height}]
set corner_x [expr {$width - $notch_width}]
set corner_y [expr {$height - $notch_height}]

# DIE, CORE AND ROWS
# The core is the L drawn one row inside each edge that runs along the rows: the south edge, the
# north edge of the west arm and the notch's south edge. A cell's layout reaches past its row's
# edge (rails, their vias, gate cuts), and so do the power straps' line ends and via enclosures, so
# a row that ran flush with the outline put shapes outside it. One row is the smallest step that
# keeps rows, their rails and the M2 tracks on the row grid from the outline origin. The west and
# east edges and the notch's west edge cut across the rows, where cells end on their own outline.
set outline [list 0 0  $width 0  $width $corner_y  $corner_x $corner_y  $corner_x $height  0 $height]
set inset [expr {$::env(CORE_INSET_ROWS) * $row_height}]
set core_y [expr {$corner_y - $inset}]
set core_top [expr {$height - $inset}]
set core_outline [list 0 $inset  $width $inset  $width $core_y  $corner_x $core_y  $corner_x $core_top  0 $core_top]
set core_area [expr {($width * ($core_y - $inset)) + $corner_x * ($core_top - $core_y)}]

puts [format "Outline: W %.3f um, H %.3f um, notch %.3f by %.3f um, inner corner (%.3f, %.3f)" \
        $width $height $notch_width $notch_height $corner_x $corner_y]
puts [format "Core: the L inset by %.3f um at the south, north and notch edges, %.1f um2" $inset $core_area]
puts [format "Utilization: %.1f um2 of core, cells %.1f um2, macros %.1f um2, %.2f%%" \
        $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
initialize_floorplan -die_area $outline -core_area $core_outline -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACRO BLOCKS
# A block is two rows of four macros. Each row is two facing pairs, the west macro mirrored (MY)
# so that both pin edges face the shared channel, and the pairs stand back to back.
set macro_master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set back_gap $::env(MACRO_BACK_GAP)
set row_gap $::env(MACRO_ROW_GAP)

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set offsets [list 0.0 [snap_up [expr {$macro_width + $channel}] $site_width]]
set pair_width [expr {[lindex $offsets 1] + $macro_width}]
lappend offsets [snap_up [expr {$pair_width + $back_gap}] $site_width]
lappend offsets [snap_up [expr {[lindex $offsets 2] + $macro_width + $channel}] $site_width]
set block_width [expr {[lindex $offsets 3] + $macro_width}]
set macro_y_step $::env(MACRO_Y_STEP)
set row_pitch [snap_up [expr {$macro_height + $row_gap}] $macro_y_step]
set orients {MY R0 MY R0}

set table_macros [dict create]
set replay_macros {}
set queue_macros {}
foreach inst [macro_instances] {
  set name [$inst getName]
  if {[regexp -- $::env(TABLE_MACRO_REGEX) $name -> way]} {
    dict lappend table_macros $way $inst
  } elseif {[regexp -- $::env(REPLAY_MACRO_REGEX) $name]} {
    lappend replay_macros $inst
  } elseif {[regexp -- $::env(QUEUE_MACRO_REGEX) $name]} {
    lappend queue_macros $inst
  } else {
    flow_error "macro $name belongs to no group of the floorplan"
  }
}

proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# A macro's lower left corner goes to the point given. The blocks stand flush with the outline,
# which the one-row core inset leaves outside the core, so they are placed through the database
# (place_macro keeps macros inside the core). Their own layout ends on their outline.
proc place_row {insts x y offsets orients} {
  foreach inst $insts offset $offsets orient $orients {
    $inst setOrient $orient
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    puts [format "Macro %s at (%.3f, %.3f) to (%.3f, %.3f), %s" [$inst getName] [microns [$bbox xMin]] \
            [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]] $orient]
  }
}

# North-west block flush with the north and west edges, south-east block flush with the south and
# east edges. The first way of each block takes the row along the die edge.
set north_x 0.0
set north_y [snap_down [expr {$height - $macro_height}] $macro_y_step]
set south_x [snap_down [expr {$width - $block_width}] $site_width]
set south_y 0.0
foreach ways [list $::env(NORTH_WEST_WAYS) $::env(SOUTH_EAST_WAYS)] x [list $north_x $south_x] \
        y [list $north_y $south_y] step [list [expr {-$row_pitch}] $row_pitch] {
  foreach way $ways {
    if {![dict exists $table_macros $way] || [llength [dict get $table_macros $way]] != 4} {
      flow_error "way $way does not have four macros"
    }
    place_row [by_name [dict get $table_macros $way]] $x $y $offsets $orients
    set y [expr {$y + $step}]
  }
}
set north_block_bottom [expr {$north_y - $row_pitch}]
set south_block_top [expr {$row_pitch + $macro_height}]
if {$south_block_top + $::env(SYNC_MACRO_SPACE) > $corner_y} {
  flow_error "the south-east block ($south_block_top um tall) leaves no rows under the notch"
}

# SYNC MACROS
# The replay pair sits below the inner corner, back to back with the south-east block, with rows
# between it and the transmit pins. The merge-queue pair sits flush with the north edge, with rows
# between it and the receive pins. Where the space to a neighbouring block would leave rows too
# short for taps, the pair closes up to that block instead.
if {[llength $replay_macros] != 2 || [llength $queue_macros] != 2} {
  flow_error "expected two replay and two merge-queue macros"
}
set sliver [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
set pair_offsets [lrange $offsets 0 1]
set pair_orients {MY R0}

set replay_x [snap_down [expr {$south_x - $back_gap - $pair_width}] $site_width]
set replay_y [snap_down [expr {$corner_y - $::env(SYNC_MACRO_SPACE) - $macro_height}] $macro_y_step]
place_row [by_name $replay_macros] $replay_x $replay_y $pair_offsets $pair_orients

set queue_x [snap_down [expr {$corner_x - $::env(SYNC_MACRO_SPACE) - $pair_width}] $site_width]
if {$queue_x - $block_width < $sliver} {
  set queue_x [snap_up [expr {$block_width + $back_gap}] $site_width]
}
place_row [by_name $queue_macros] $queue_x $north_y $pair_offsets $pair_orients

# PLACEMENT BLOCKAGES
# The pin channels and the gaps between macros have no rows, but global placement would still
# fill them with the cells that pull on the macro pins, which legalization then throws far away.
# A hard blockage over each group of macros, with its halo, keeps them out from the start.
proc block_macros {insts} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
  set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
  set box {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    set edges [list [expr {max([$die xMin], [$bbox xMin] - $halo_x)}] [expr {max([$die yMin], [$bbox yMin] - $halo_y)}] \
                 [expr {min([$die xMax], [$bbox xMax] + $halo_x)}] [expr {min([$die yMax], [$bbox yMax] + $halo_y)}]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                 [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  odb::dbBlockage_create $block {*}$box
}

foreach way [concat $::env(NORTH_WEST_WAYS) $::env(SOUTH_EAST_WAYS)] {
  block_macros [dict get $table_macros $way]
}
block_macros $replay_macros
block_macros $queue_macros

check_macros

# PINS
# Each interface is spread evenly over its own stretch of edge, on the routing tracks of the
# layers that run across that edge, in the order of its name patterns. A second layer takes every
# other pin where one is too dense.
proc layer_tracks {layer_name direction} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    return [list [$grid getGridX] $layer]
  }
  return [list [$grid getGridY] $layer]
}

proc nearest_track {tracks value} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set probe [expr {($low + $high) / 2}]
    if {[lindex $tracks $probe] <= $value} {
      set low $probe
    } else {
      set high $probe
    }
  }
  if {abs([lindex $tracks $high] - $value) < abs([lindex $tracks $low] - $value)} {
    return [lindex $tracks $high]
  }
  return [lindex $tracks $low]
}

# side: the direction into the core from the edge (north, south, east or west)
proc place_edge_pins {patterns side edge start end layers} {
  set block [ord::get_db_block]
  set bterms {}
  set taken [dict create]
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![dict exists $taken $name] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group [list $name $bterm]
        dict set taken $name 1
      }
    }
    lappend bterms {*}[lsort -dictionary -index 0 $group]
  }
  set count [llength $bterms]
  if {$count == 0} {
    flow_error "no port matches $patterns"
  }

  set axis [expr {$side in {north south} ? "x" : "y"}]
  set step [expr {double([dbu $end] - [dbu $start]) / $count}]
  set grids {}
  foreach layer_name $layers {
    lappend grids [layer_tracks $layer_name $axis]
  }
  set min_pitch [expr {2 * [[lindex $grids 0 1] getPitch]}]
  if {$step < $min_pitch} {
    if {[llength $grids] < 2 || $step < $min_pitch / 2} {
      flow_error "[llength $bterms] pins of $patterns do not fit on [expr {$end - $start}] um"
    }
  } else {
    set grids [lrange $grids 0 0]
  }

  set index 0
  foreach item $bterms {
    set bterm [lindex $item 1]
    lassign [lindex $grids [expr {$index % [llength $grids]}]] tracks layer
    set position [nearest_track $tracks [expr {round([dbu $start] + ($index + 0.5) * $step)}]]
    set half [expr {[$layer getWidth] / 2}]
    set depth [expr {max(4 * [$layer getWidth], int(ceil(double([$layer getArea]) / [$layer getWidth])))}]
    set depth [expr {$depth + $depth % 2}]
    set edge_dbu [dbu $edge]
    switch $side {
      north { set box [list [expr {$position - $half}] $edge_dbu [expr {$position + $half}] [expr {$edge_dbu + $depth}]] }
      south { set box [list [expr {$position - $half}] [expr {$edge_dbu - $depth}] [expr {$position + $half}] $edge_dbu] }
      east  { set box [list $edge_dbu [expr {$position - $half}] [expr {$edge_dbu + $depth}] [expr {$position + $half}]] }
      west  { set box [list [expr {$edge_dbu - $depth}] [expr {$position - $half}] $edge_dbu [expr {$position + $half}]] }
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr index
  }
  if {$axis eq "x"} {
    puts [format "Pins: %d of %s at y = %.3f um, x = %.3f to %.3f um" $count $patterns $edge $start $end]
  } else {
    puts [format "Pins: %d of %s at x = %.3f um, y = %.3f to %.3f um" $count $patterns $edge $start $end]
  }
}

set margin $::env(PIN_EDGE_MARGIN)
set horizontal $::env(PIN_LAYERS_HORIZONTAL)
set vertical $::env(PIN_LAYERS_VERTICAL)
set middle [snap_down [expr {$north_block_bottom / 2}] $row_height]

place_edge_pins $::env(PIN_WEST_LEARN) east 0 $middle [expr {$north_block_bottom - $margin}] $horizontal
place_edge_pins $::env(PIN_WEST_LOOKUP) east 0 $margin [expr {$middle - $margin}] $horizontal
place_edge_pins $::env(PIN_SOUTH) north 0 $margin [expr {$south_x - $margin}] $vertical
place_edge_pins $::env(PIN_NOTCH_SOUTH) south $corner_y [expr {$corner_x + $margin}] [expr {$width - $margin}] $vertical
place_edge_pins $::env(PIN_NOTCH_WEST) west $corner_x [expr {$corner_y + $margin}] [expr {$height - $margin}] $horizontal

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    flow_error "port [$bterm getName] has no pin"
  }
}

save_stage 1_floorplan
