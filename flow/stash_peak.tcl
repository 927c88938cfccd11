source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners [file join $::env(PNR_DIR) final.odb]
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_error {message} {
  flow_error "ECO: $message"
}

# START LAYOUT
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# REGISTERS BY NAME
# Flops are named after their RTL register with the synthesis suffix ($_DFF_P_ and the like)
# appended, so they are looked up by the part before the suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set registers [regsub {\$.*$} [$inst getName] ""] $inst
  }
}

proc register {name} {
  global registers
  set key [string map {[ \\[ ] \\]} $name]
  if {![dict exists $registers $key]} {
    eco_error "no flop of register $name"
  }
  return [dict get $registers $key]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$pin has no net"
  }
  return $net
}

proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# NEW REGISTER NAMES
# The flops take the names that synthesis of the patched RTL gave them, so that equivalence
# checking pairs them with that netlist's registers.
set handle [open $::env(ECO_NETLIST)]
set patched [read $handle]
close $handle
set peak_flops [dict create]
foreach {- master name bit} [regexp -all -inline {\n\s*(DFF\w+)\s+\\(u_regs\.stash_peak\[(\d)\]\S*)\s} $patched] {
  dict set peak_flops $bit [list $master [string map {[ \\[ ] \\]} $name]]
}
if {[dict size $peak_flops] != 6} {
  eco_error "the patched netlist has [dict size $peak_flops] stash_peak flops, not 6"
}
foreach bit [lsort [dict keys $peak_flops]] {
  lassign [dict get $peak_flops $bit] master name
  if {[$block findInst $name] ne "NULL"} {
    eco_error "$name exists already"
  }
}

# NETS THE CHANGE READS
for {set bit 0} {$bit < 6} {incr bit} {
  set used_n($bit) [pin_net [register "u_stash.stash_used\[$bit\]"] QN]
}
set clear_n [pin_net [register u_regs.counter_clear] QN]
set write_n [pin_net [register u_regs.access_write] QN]
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [pin_net [register "u_regs.access_addr\[$bit\]"] QN]
}
set read_gate [$block findInst u_regs.u_rdata_gate.u_icg]
if {$read_gate eq "NULL"} {
  eco_error "no read data clock gate u_regs.u_rdata_gate.u_icg"
}
set decode [pin_net $read_gate ENA]
set rdata_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend rdata_flops [register "u_regs.core_rdata\[$bit\]"]
}

# PLACE
# Every new cell starts beside core_rdata[5:0] at the south edge. stash_used already runs there for
# STATUS, and the register's loop stays short.
set place [centre $rdata_flops]

# RESET
# The core's synchronized reset leaves the reset block on one net and is buffered from there. The
# new flops take the buffered branch whose driver is nearest to them. The net straight out of the
# reset block also carries the scan_mode bypass, whose short path from the port misses hold at FF
# in the flow's view with the test inputs free.
set reset_gate [$block findInst u_core_reset.u_select]
if {$reset_gate eq "NULL"} {
  eco_error "no reset select cell u_core_reset.u_select"
}
set reset_nets [list [pin_net $reset_gate Y]]
set reset_n ""
set best_distance inf
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  set net [lindex $reset_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {$index == 0} {
        continue
      }
      lassign [centre [list $inst]] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set reset_n $net
      }
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_nets [pin_net $inst Y]
    }
  }
}
if {$reset_n eq ""} {
  eco_error "the core reset has no buffered branch"
}
puts "ECO reset: [$reset_n getName], driver [format %.1f [microns $best_distance]] um from the register"

# CLOCK AND SCAN
# The RTL gives the register no clock gate. Its flops join a scan chain between two neighbouring
# flops that share an ungated clk_core leaf, the pair nearest to the new cells, and go on that leaf
# too. Both hops then stay on one leaf, where a direct scan hop meets hold.
proc chain_field {line index} {
  return [lindex [regexp -all -inline {\S+} $line] $index]
}
set handle [open $::env(START_SCAN_CHAIN_FILE)]
set chains [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  dict lappend chains [chain_field $line 0] [list [chain_field $line 1] [chain_field $line 2]]
}
close $handle

proc gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      eco_error "clock net [$net getName] comes from [$inst getName], which is no buffer or inverter"
    }
    set net [$input getNet]
  }
  eco_error "clock net [$net getName] is over 64 cells deep"
}

set best ""
dict for {chain members} $chains {
  for {set index 0} {$index + 1 < [llength $members]} {incr index} {
    lassign [lindex $members $index] domain name
    set next_name [lindex $members [expr {$index + 1}] 1]
    if {$domain ne $::env(SCAN_CORE_CLOCK) || [regexp -- $::env(SYNC_FIRST_STAGE_REGEX) $name]} {
      continue
    }
    set flop [$block findInst $name]
    set next_flop [$block findInst $next_name]
    set leaf [pin_net $flop CLK]
    if {[pin_net $next_flop CLK] ne $leaf} {
      continue
    }
    lassign [centre [list $flop]] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {($best eq "" || $distance < [lindex $best 0]) && ![gated $leaf]} {
      set best [list $distance $chain $index $leaf]
    }
  }
}
if {$best eq ""} {
  eco_error "no two neighbouring flops of a chain share an ungated clock leaf"
}
lassign $best distance scan_chain scan_index clock
set scan_members [dict get $chains $scan_chain]
set scan_previous [$block findInst [lindex $scan_members $scan_index 1]]
set scan_next [[$block findInst [lindex $scan_members [expr {$scan_index + 1}] 1]] findITerm SI]
set scan_enable [pin_net $scan_previous SE]
puts "ECO clock and scan: leaf [$clock getName], chain $scan_chain after [$scan_previous getName], [format %.1f [microns $distance]] um from the new cells"

# LOGIC
# Cells are added by name on their own nets; a net given as a string is created.
global_route -start_incremental
set new_cells {}
set new_nets [dict create]

proc eco_net {net} {
  global block new_nets
  if {[string match *_p_odb__dbNet $net]} {
    return $net
  }
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    set found [odb::dbNet_create $block $net]
    dict set new_nets $net 1
  }
  return $found
}

proc add_cell {name master place connections} {
  global block db new_cells
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    eco_error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_error "$master has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

set gate L
set flop_master SDFHx1_ASAP7_75t_$gate
set P $place
set R $place

# compare: carry out of stash_used + ~stash_peak, 1 exactly when stash_used is the greater
for {set bit 0} {$bit < 6} {incr bit} {
  add_cell u_eco_peak_used_inv_$bit INVx1_ASAP7_75t_$gate $P [list A $used_n($bit) Y eco_peak_used_$bit]
}
add_cell u_eco_peak_carry_1 AND2x2_ASAP7_75t_$gate $P [list A eco_peak_used_0 B eco_peak_q_n_0 Y eco_peak_carry_1]
for {set bit 1} {$bit < 6} {incr bit} {
  set next [expr {$bit + 1}]
  add_cell u_eco_peak_carry_$next MAJx2_ASAP7_75t_$gate $P \
    [list A eco_peak_used_$bit B eco_peak_q_n_$bit C eco_peak_carry_$bit Y eco_peak_carry_$next]
}

# load on a clear or a higher use
add_cell u_eco_peak_clear_inv INVx1_ASAP7_75t_$gate $P [list A $clear_n Y eco_peak_clear]
add_cell u_eco_peak_load OR2x2_ASAP7_75t_$gate $P [list A eco_peak_carry_6 B eco_peak_clear Y eco_peak_load]
add_cell u_eco_peak_hold NOR2x1_ASAP7_75t_$gate $P [list A eco_peak_carry_6 B eco_peak_clear Y eco_peak_hold]

# register: D is rst_n and (load ? stash_used : stash_peak), built from the inverted outputs
for {set bit 0} {$bit < 6} {incr bit} {
  lassign [dict get $peak_flops $bit] - name
  add_cell u_eco_peak_select_$bit AOI22x1_ASAP7_75t_$gate $P \
    [list A1 eco_peak_load A2 $used_n($bit) B1 eco_peak_hold B2 eco_peak_q_n_$bit Y eco_peak_next_$bit]
  add_cell u_eco_peak_reset_$bit AND2x2_ASAP7_75t_$gate $P [list A eco_peak_next_$bit B $reset_n Y eco_peak_d_$bit]
  add_cell $name $flop_master $P \
    [list CLK $clock D eco_peak_d_$bit QN eco_peak_q_n_$bit SE $scan_enable]
}

# read select: address 0x01C, a read, in the DECODE state
add_cell u_eco_peak_address_high NOR3x1_ASAP7_75t_$gate $R \
  [list A $address_n(2) B $address_n(3) C $address_n(4) Y eco_peak_address_high]
set low_bits {0 1 5 6 7 8 9 10 11 12 13 14 15}
set terms {}
foreach group {0 1 2} {
  set pins {}
  foreach pin {A B C D} bit [lrange $low_bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
    lappend pins $pin $address_n($bit)
  }
  add_cell u_eco_peak_address_low_$group AND4x1_ASAP7_75t_$gate $R [concat $pins Y eco_peak_address_low_$group]
  lappend terms eco_peak_address_low_$group
}
add_cell u_eco_peak_access AND4x1_ASAP7_75t_$gate $R \
  [list A $address_n(15) B $write_n C $decode D eco_peak_address_high Y eco_peak_access]
add_cell u_eco_peak_read AND4x1_ASAP7_75t_$gate $R \
  [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D eco_peak_access Y eco_peak_read]
add_cell u_eco_peak_read_inv INVx1_ASAP7_75t_$gate $R [list A eco_peak_read Y eco_peak_read_n]

# read data: core_rdata[5:0] take their old D or the register
set old_d_nets {}
foreach flop $rdata_flops bit {0 1 2 3 4 5} {
  set old_d [pin_net $flop D]
  lappend old_d_nets $old_d
  [$flop findITerm D] disconnect
  add_cell u_eco_peak_value_$bit NOR2x1_ASAP7_75t_$gate $R [list A eco_peak_read_n B eco_peak_q_n_$bit Y eco_peak_value_$bit]
  add_cell u_eco_peak_rdata_$bit OR2x2_ASAP7_75t_$gate $R [list A $old_d B eco_peak_value_$bit Y eco_peak_rdata_d_$bit]
  [$flop findITerm D] connect [eco_net eco_peak_rdata_d_$bit]
}

# FILL UNDER THE NEW CELLS
# Fill is taken out in a window round the new cells, wide enough for twice their width in the nine
# rows about their place, and they are legalized into it with every start cell locked.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_masters [dict create]
foreach master $::env(FILL_CELLS) {
  dict set fill_masters $master 1
}

proc group_width {place} {
  global new_cells
  set width 0
  foreach inst $new_cells {
    if {[$inst getLocation] eq $place} {
      incr width [[$inst getMaster] getWidth]
    }
  }
  return $width
}

set removed_fill [dict create]
foreach place [list $place] {
  lassign $place x y
  set needed [expr {2 * [group_width $place]}]
  for {set half_width [dbu 2]} {1} {incr half_width [dbu 1]} {
    set window [list [expr {$x - $half_width}] [expr {$y - 4 * $row_height - $row_height / 2}] \
                     [expr {$x + $half_width}] [expr {$y + 4 * $row_height + $row_height / 2}]]
    set free 0
    set fill {}
    foreach inst [$block getInsts] {
      if {![dict exists $fill_masters [[$inst getMaster] getName]] || ![overlaps_area [$inst getBBox] $window]} {
        continue
      }
      incr free [[$inst getMaster] getWidth]
      lappend fill $inst
    }
    if {$free >= $needed} {
      break
    }
    if {$half_width > [dbu 40]} {
      eco_error "no window round $place frees [microns $needed] um of rows"
    }
  }
  foreach inst $fill {
    lassign [$inst getLocation] fill_x fill_y
    dict set removed_fill [$inst getName] [list [[$inst getMaster] getName] $fill_x $fill_y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  puts "ECO fill: [llength $fill] fill cells out of a window [format %.1f [microns [expr {2 * $half_width}]]] um wide round ([format %.1f [microns $x]], [format %.1f [microns $y]]), [format %.1f [microns $free]] um of rows for [format %.1f [microns [expr {$needed / 2}]]] um of cells"
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] ne [dict get $start_cells $name]} {
    incr moved
  }
}

# FILL PUT BACK
# Fill that no new cell covers goes back under its own name and in its own place.
set new_boxes [lmap inst $new_cells {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
set covered {}
dict for {name record} $removed_fill {
  lassign $record master fill_x fill_y orient
  set fill_master [$db findMaster $master]
  set fill_box [list $fill_x $fill_y [expr {$fill_x + [$fill_master getWidth]}] [expr {$fill_y + [$fill_master getHeight]}]]
  set free 1
  foreach box $new_boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 > [lindex $fill_box 0] && $x1 < [lindex $fill_box 2] && $y2 > [lindex $fill_box 1] && $y1 < [lindex $fill_box 3]} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend covered $name
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $fill_x $fill_y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
global_connect
check_placement -verbose
puts "ECO placement: [llength $new_cells] new cells, $moved start cells moved, [llength $covered] fill cells removed under them, $restored put back, $new_fill new fill cells in the gaps"

# SCAN
# The new flops go at the end of the hop, behind any hold buffer on it, bit 0 first.
set old_scan_nets [list [$scan_next getNet]]
set source [$scan_next getNet]
set chain_names {}
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [$block findInst [lindex [dict get $peak_flops $bit] 1]]
  [$flop findITerm SI] connect $source
  set source [pin_net $flop QN]
  lappend chain_names [list $::env(SCAN_CORE_CLOCK) [$flop getName]]
}
$scan_next disconnect
$scan_next connect $source
dict set chains $scan_chain [linsert $scan_members [expr {$scan_index + 1}] {*}$chain_names]

set handle [open $::env(ECO_SCAN_CHAIN_FILE) w]
dict for {chain members} $chains {
  foreach member $members {
    puts $handle "$chain [lindex $member 0] [lindex $member 1]"
  }
}
close $handle
puts "ECO scan: chain $scan_chain from [llength $scan_members] to [llength [dict get $chains $scan_chain]] flops"

# ROUTING OF TOUCHED NETS
# Every net of a new cell and every net that lost a pin is routed again.
set touched [dict create]
foreach inst $new_cells {
  foreach net [instance_nets $inst] {
    dict set touched $net 1
  }
}
foreach net [concat $old_d_nets $old_scan_nets] {
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts "ECO nets: [dict size $touched] touched, [dict size $new_nets] of them new, $rerouted old wires taken up"

detailed_route \
  -output_drc [file join $::env(PNR_DIR) stash_peak_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_notch_wires [notch_areas]
set markers [route_markers [file join $::env(PNR_DIR) stash_peak_drc.rpt]]
puts "ECO route: $markers markers"
if {$markers > 0} {
  eco_error "the router left $markers markers"
}

# TIMING OF THE TOUCHED ENDPOINTS
# The new flops' D and SI, the read data flops and the flop after the new ones in the chain are
# timed after extraction. The stage has no repair step: a miss there stops it.
set endpoints [list "[[$scan_next getInst] getName]/SI"]
foreach bit {0 1 2 3 4 5} flop $rdata_flops {
  set peak [lindex [dict get $peak_flops $bit] 1]
  lappend endpoints "$peak/D" "$peak/SI" "[$flop getName]/D"
}

# HAND-OFF
global_connect
check_placement -verbose
check_supplies
write_views stash_peak
foreach corner {slow fast} {
  foreach side {max min} {
    set worst inf
    foreach endpoint $endpoints {
      with_output_to_variable text [list report_checks -to [get_pins $endpoint] -path_delay $side -scenes $corner -format slack_only]
      set slacks [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)$} $text]
      if {[llength $slacks] == 0} {
        eco_error "no $side slack at $endpoint in corner $corner"
      }
      foreach {- slack} $slacks {
        set worst [expr {min($worst, $slack)}]
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts "ECO timing at $corner, $check: worst slack [format %.1f $worst] ps on the [llength $endpoints] touched endpoints"
    if {$worst < 0} {
      eco_error "$check misses at $corner on a touched endpoint"
    }
  }
}
