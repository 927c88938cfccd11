source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc eco_error {message} {
  flow_error "ECO: $message"
}

# START LAYOUT
# Every cell keeps its master, place and orientation. The stage checks that at its end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REGISTERS BY NAME
# Flops carry their RTL register's name with the synthesis suffix ($_DFF_P_ and the like).
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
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
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc point_text {point} {
  return [format "(%.1f, %.1f)" [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

# Loads of a net on a master, as instance and pin name pairs
proc loads_of {net master} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of [$iterm getInst]] eq $master} {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Registers whose outputs reach a net through at most DEPTH cells
proc cone_registers {net depth} {
  set inst [driver $net]
  if {[$inst findITerm SI] ne "NULL"} {
    return [list [regsub {\$.*$} [$inst getName] ""]]
  }
  if {$depth == 0} {
    return {}
  }
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $names]
}

proc expect_cone {what net depth patterns} {
  set names [cone_registers $net $depth]
  foreach pattern $patterns {
    if {[lsearch -glob $names $pattern] < 0} {
      eco_error "$what ([$net getName]) does not come from $pattern"
    }
  }
}

# NETS OF THE STASH_FULL SET
# A dropped local learn is the update unit's registered event, and a blocked peer record its retry
# register for the peer source. Both are flops, so their QN nets serve as they are.
set learn_dropped [register u_update.ev_learn_dropped]
set peer_blocked [register "u_update.source_retry\[1\]"]
set learn_dropped_n [pin_net $learn_dropped QN]
set peer_blocked_n [pin_net $peer_blocked QN]

# NETS OF THE LINK_LOST SET
# timeout_down and go_held exist in the layout only inside the link register's next state. The OR4
# that reads down_due's QN gives not (link_up, replay_expired, not rx_seen, down_due). The OA211
# behind it ORs in the sequence compare (next_seq equal to acked) and takes not go_held as a
# separate input, so the set is records_out and NOR2(that OR4, go_held).
set down_due_n [pin_net [register u_framer.down_due] QN]
set partial_loads [loads_of $down_due_n OR4x1]
if {[llength $partial_loads] != 1} {
  eco_error "down_due's QN feeds [llength $partial_loads] OR4 gates, not 1"
}
set partial_gate [lindex $partial_loads 0 0]
set timeout_partial_n [pin_net $partial_gate Y]
expect_cone "the timeout term" $timeout_partial_n 3 \
  {u_framer.rx_seen u_framer.replay_expired u_framer.down_due u_framer.link*}

set link_loads [loads_of $timeout_partial_n OA211x2]
if {[llength $link_loads] != 1 || [lindex $link_loads 0 1] ne "A2"} {
  eco_error "the timeout term does not reach one OA211 on its A2"
}
set link_gate [lindex $link_loads 0 0]
set records_equal [pin_net $link_gate A1]
expect_cone "the sequence compare" $records_equal 3 {u_framer.next_seq* u_framer.acked*}

# The compare's AND5 is weak and lies on the framer's worst path (acked to send_ptr), where a new
# wire costs setup. Its inverter's output (records_out) has one load off that path, so the set
# takes records_out there instead.
set compare_loads [loads_of $records_equal INVx1]
if {[llength $compare_loads] != 1} {
  eco_error "the sequence compare feeds [llength $compare_loads] inverters, not 1"
}
set records_out [pin_net [lindex $compare_loads 0 0] Y]
set not_held [pin_net $link_gate B]
set not_held_gate [driver $not_held]
if {[master_of $not_held_gate] ne "INVx1"} {
  eco_error "not go_held comes from [master_of $not_held_gate], not an inverter"
}
set go_held [pin_net $not_held_gate A]
expect_cone "go_held" $go_held 3 {u_regs.cfg_link_hold u_framer.link*}

# NETS OF THE CLEARS
# STATUS_CLEAR[4] is decoded into the D of status_clear_oos as one AND5 of the write strobe, the
# reset, two address terms and access_wdata[4]. The same four terms with bits 6 and 7 give the
# new clears, which act in the DECODE cycle itself.
set clear_oos_gate [driver [pin_net [register u_regs.status_clear_oos] D]]
if {[master_of $clear_oos_gate] ne "AND5x1"} {
  eco_error "status_clear_oos is decoded by [master_of $clear_oos_gate], not an AND5"
}
set wdata4_n [pin_net [register "u_regs.access_wdata\[4\]"] QN]
set clear_terms {}
foreach pin {A B C D E} {
  set net [pin_net $clear_oos_gate $pin]
  set source [driver $net]
  if {[master_of $source] eq "INVx2" || [master_of $source] eq "INVx1"} {
    if {[pin_net $source A] eq $wdata4_n} {
      continue
    }
  }
  lappend clear_terms $net
}
if {[llength $clear_terms] != 4} {
  eco_error "status_clear_oos's decode has [llength $clear_terms] terms besides access_wdata\[4\], not 4"
}
set wdata6_n [pin_net [register "u_regs.access_wdata\[6\]"] QN]
set wdata7_n [pin_net [register "u_regs.access_wdata\[7\]"] QN]

# NETS OF THE READ
# core_rdata[k] takes NOR2(not read_strobe, not value), so a STATUS bit is ORed in behind that gate.
# STATUS's select comes from the OR term next to OUT_OF_SYNC in bit 4's read logic.
set rdata_flops [list [register "u_regs.core_rdata\[6\]"] [register "u_regs.core_rdata\[7\]"]]
set strobe_n ""
set old_d {}
foreach flop $rdata_flops {
  set net [pin_net $flop D]
  set gate [driver $net]
  if {[master_of $gate] ne "NOR2x1"} {
    eco_error "[$flop getName]/D comes from [master_of $gate], not a NOR2"
  }
  lappend old_d $net
  lappend strobe_nets [list [pin_net $gate A] [pin_net $gate B]]
}
foreach net [lindex $strobe_nets 0] {
  if {$net in [lindex $strobe_nets 1]} {
    set strobe_n $net
  }
}
if {$strobe_n eq ""} {
  eco_error "core_rdata\[6\] and \[7\] share no read strobe net"
}

set out_of_sync_n [pin_net [register u_merge.out_of_sync] QN]
set select_loads [loads_of $out_of_sync_n OA331x1]
if {[llength $select_loads] != 2} {
  eco_error "OUT_OF_SYNC's QN feeds [llength $select_loads] OA331 pins, not 2"
}
set status_select_n [pin_net [lindex $select_loads 0 0] A1]
if {[master_of [driver $status_select_n]] ni {NAND2x1 NAND2x2}} {
  eco_error "STATUS's select comes from [master_of [driver $status_select_n]], not a NAND2"
}
expect_cone "STATUS's select" $status_select_n 3 {u_regs.access_addr*}

# RESET
# The synchronized core reset leaves the reset block's select and is buffered and inverted on its
# way. The tree's polarity is taken from the decode above, where the reset is one of the AND5's
# terms, and each new reset gate takes the branch of that polarity whose driver is nearest. The
# select's own net also carries the scan_mode bypass, whose short path from the port misses hold
# at FF, so a branch at least one cell down is used.
set port_leg [$block findInst u_core_reset.u_port_leg]
if {$port_leg eq "NULL"} {
  eco_error "no reset cell u_core_reset.u_port_leg"
}
set select_loads [[pin_net $port_leg Y] getITerms]
set reset_root ""
foreach iterm $select_loads {
  if {[$iterm isInputSignal]} {
    set reset_root [pin_net [$iterm getInst] Y]
  }
}
set reset_polarity [dict create [$reset_root getName] 1]
set reset_depth [dict create [$reset_root getName] 0]
set queue [list $reset_root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      set sign 1
    } elseif {[string match INV* $master]} {
      set sign -1
    } else {
      continue
    }
    set output [pin_net $inst Y]
    dict set reset_polarity [$output getName] [expr {$sign * [dict get $reset_polarity [$net getName]]}]
    dict set reset_depth [$output getName] [expr {[dict get $reset_depth [$net getName]] + 1}]
    lappend queue $output
  }
}
set active_low ""
foreach net $clear_terms {
  if {[dict exists $reset_polarity [$net getName]]} {
    set active_low [dict get $reset_polarity [$net getName]]
    set clear_reset $net
  }
}
if {$active_low eq ""} {
  eco_error "no term of status_clear_oos's decode is on the core reset tree"
}

proc reset_near {point} {
  global block reset_polarity reset_depth active_low
  set best ""
  set best_distance inf
  dict for {name sign} $reset_polarity {
    if {$sign != $active_low || [dict get $reset_depth $name] == 0} {
      continue
    }
    set net [$block findNet $name]
    set here [distance [centre [driver $net]] $point]
    if {$here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq ""} {
    eco_error "the core reset has no buffered branch"
  }
  return $best
}

# SPARES
# A spare is taken by name, the free one of its master nearest to the logic that it joins, and
# must lie within ECO_SPARE_REACH of it.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[cd][0-9]+_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> master]} {
    dict lappend spares $master $inst
  }
}
set used {}
set reach [dbu $::env(ECO_SPARE_REACH)]

proc take {master point role} {
  global spares used reach
  set best ""
  set best_distance inf
  foreach inst [dict get $spares $master] {
    set here [distance [centre $inst] $point]
    if {$here < $best_distance && [lsearch -exact -index 0 $used [$inst getName]] < 0} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    eco_error "no free $master within $::env(ECO_SPARE_REACH) um of [point_text $point] for $role"
  }
  lappend used [list [$best getName] [master_of $best] $role [format %.1f [microns $best_distance]]]
  return $best
}

# EDITS
# dont_touch is lifted from a cell or net only while it is rewired. Every net whose pins change is
# recorded, to be routed again.
global_route -start_incremental
set touched [dict create]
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

proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    dict set touched [$old getName] 1
  }
  set net [eco_net $net]
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  dict set touched [$net getName] 1
  $inst setDoNotTouch $kept
}

proc gate {master point role connections} {
  set inst [take $master $point $role]
  foreach {pin net} $connections {
    rewire $inst $pin $net
  }
  return $inst
}

set full_place [middle [list $learn_dropped $peer_blocked [lindex $rdata_flops 0]]]
set lost_place [middle [list $partial_gate $link_gate $not_held_gate]]
set clear_place [centre $clear_oos_gate]
set read_place [middle [lmap net $old_d {driver $net}]]
puts "ECO places: STASH_FULL [point_text $full_place], LINK_LOST [point_text $lost_place], clear [point_text $clear_place], read [point_text $read_place]"

# clears: write strobe, reset and address 0x018 from status_clear_oos's decode, with bits 6 and 7
gate AND4x1 $clear_place "STATUS_CLEAR decode" [list A [lindex $clear_terms 0] B [lindex $clear_terms 1] \
  C [lindex $clear_terms 2] D [lindex $clear_terms 3] Y eco_clear_select]
gate INVx1 $clear_place "STATUS_CLEAR decode, inverted" [list A eco_clear_select Y eco_clear_select_n]
gate NOR2x1 $clear_place "STASH_FULL clear" [list A eco_clear_select_n B $wdata6_n Y eco_clear_stash_full]
gate NOR2x1 $clear_place "LINK_LOST clear" [list A eco_clear_select_n B $wdata7_n Y eco_clear_link_lost]

# STASH_FULL: D is rst_n and (ev_learn_dropped or peer_blocked or (q and not clear))
set full_flop [take SDFHx1 $full_place "STASH_FULL register"]
gate NAND2x1 $full_place "STASH_FULL set" [list A $learn_dropped_n B $peer_blocked_n Y eco_stash_full_set]
gate NOR2x1 $full_place "STASH_FULL hold" [list A eco_stash_full_q_n B eco_clear_stash_full Y eco_stash_full_hold]
gate OR2x2 $full_place "STASH_FULL next" [list A eco_stash_full_set B eco_stash_full_hold Y eco_stash_full_next]
gate AND2x2 $full_place "STASH_FULL reset" \
  [list A eco_stash_full_next B [reset_near [centre $full_flop]] Y eco_stash_full_d]
rewire $full_flop D eco_stash_full_d
rewire $full_flop QN eco_stash_full_q_n

# LINK_LOST: D is rst_n and ((timeout_down and not go_held) or (q and not clear))
set lost_flop [take SDFHx1 $lost_place "LINK_LOST register"]
gate NOR2x1 $lost_place "LINK_LOST timeout, not held" [list A $timeout_partial_n B $go_held Y eco_link_lost_timeout]
gate AND2x2 $lost_place "LINK_LOST set" [list A $records_out B eco_link_lost_timeout Y eco_link_lost_set]
gate NOR2x1 $lost_place "LINK_LOST hold" [list A eco_link_lost_q_n B eco_clear_link_lost Y eco_link_lost_hold]
gate OR2x2 $lost_place "LINK_LOST next" [list A eco_link_lost_set B eco_link_lost_hold Y eco_link_lost_next]
gate AND2x2 $lost_place "LINK_LOST reset" \
  [list A eco_link_lost_next B [reset_near [centre $lost_flop]] Y eco_link_lost_d]
rewire $lost_flop D eco_link_lost_d
rewire $lost_flop QN eco_link_lost_q_n

# read: core_rdata[6] and [7] take their old D or, in a STATUS read, the sticky bit
gate OR2x2 $read_place "STATUS read select" [list A $strobe_n B $status_select_n Y eco_status_read_n]
foreach bit {6 7} name {stash_full link_lost} flop $rdata_flops net $old_d {
  gate NOR2x1 $read_place "STATUS\[$bit\] read" [list A eco_status_read_n B eco_${name}_q_n Y eco_${name}_read]
  gate OR2x2 $read_place "core_rdata\[$bit\] next" [list A $net B eco_${name}_read Y eco_rdata_${bit}_d]
  rewire $flop D eco_rdata_${bit}_d
}

# SCAN
# Each new flop joins one of the shortest core chains, which keeps them within one flop of each
# other, between two neighbouring flops on its own clock leaf, or failing that on an ungated clk_core
# leaf, the pair nearest to it. A hop with a hold buffer is passed over, because
# the new flop's own hop to the next flop would lose it. Its SI takes the previous flop's QN, and its
# QN feeds the next flop's SI.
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
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set source [driver $net]
    if {[string match ICG* [master_of $source]]} {
      return 1
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  eco_error "clock net [$net getName] is over 64 cells deep"
}

proc stitch {flop} {
  global block chains
  set leaf [pin_net $flop CLK]
  if {[gated $leaf]} {
    eco_error "[$flop getName] is on a gated clock leaf"
  }
  set place [centre $flop]
  set shortest inf
  dict for {chain members} $chains {
    if {[lindex $members 0 0] eq $::env(SCAN_CORE_CLOCK)} {
      set shortest [expr {min($shortest, [llength $members])}]
    }
  }
  set best ""
  dict for {chain members} $chains {
    if {[llength $members] != $shortest} {
      continue
    }
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
      lassign [lindex $members $index] domain name
      set next_name [lindex $members [expr {$index + 1}] 1]
      if {$domain ne $::env(SCAN_CORE_CLOCK) || [lindex $members [expr {$index + 1}] 0] ne $domain ||
          [regexp -- $::env(SYNC_FIRST_STAGE_REGEX) $name] || [string match spare_* $name]} {
        continue
      }
      set previous [$block findInst $name]
      set next [$block findInst $next_name]
      if {[pin_net $next SI] ne [pin_net $previous QN]} {
        continue
      }
      set same [expr {[pin_net $previous CLK] eq $leaf && [pin_net $next CLK] eq $leaf}]
      if {!$same && ([gated [pin_net $previous CLK]] || [gated [pin_net $next CLK]])} {
        continue
      }
      set cost [expr {[distance [centre $previous] $place] + [distance [centre $next] $place] + ($same ? 0 : 1e9)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  if {$best eq ""} {
    eco_error "no chain hop on an ungated clk_core leaf for [$flop getName]"
  }
  lassign $best cost chain index
  set members [dict get $chains $chain]
  set previous [$block findInst [lindex $members $index 1]]
  set next [$block findInst [lindex $members [expr {$index + 1}] 1]]
  set hop [pin_net $next SI]
  rewire $flop SI $hop
  rewire $next SI [pin_net $flop QN]
  rewire $flop SE [pin_net $previous SE]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list $::env(SCAN_CORE_CLOCK) [$flop getName]]]
  set leaf_note [expr {$cost < 1e9 ? "its own leaf" : "another ungated leaf"}]
  puts "ECO scan: [$flop getName] into chain $chain after [$previous getName], on $leaf_note, hop [format %.1f [microns [distance [centre $previous] $place]]] and [format %.1f [microns [distance [centre $next] $place]]] um"
  return [list $previous $next]
}
set scan_next {}
foreach flop [list $full_flop $lost_flop] {
  lappend scan_next [lindex [stitch $flop] 1]
}
set handle [open $::env(ECO_SCAN_CHAIN_FILE) w]
dict for {chain members} $chains {
  foreach member $members {
    puts $handle "$chain [lindex $member 0] [lindex $member 1]"
  }
}
close $handle

# REVISION
# The value comes from the patched RTL's package. Each cell of a pair has a net of its own, and the
# bit's loads sit on one of them. A bit that differs from the layout's moves its loads to the other
# cell's net.
set handle [open $::env(ECO_PACKAGE)]
set package [read $handle]
close $handle
if {![regexp {REVISION\s*=\s*16'h([0-9A-Fa-f]{4})} $package -> revision]} {
  eco_error "no REVISION in $::env(ECO_PACKAGE)"
}
scan $revision %x revision

proc bit_loads {net} {
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set revision_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $::env(REVISION_CELL_REGEX) [$inst getName] -> bit side]} {
    dict set revision_cells $bit $side [[$inst findITerm [expr {$side eq "high" ? "H" : "L"}]] getNet]
  }
}
if {[dict size $revision_cells] != 16} {
  eco_error "[dict size $revision_cells] revision pairs found, 16 expected"
}
set moved_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  set high_net [dict get $revision_cells $bit high]
  set low_net [dict get $revision_cells $bit low]
  set high_loads [bit_loads $high_net]
  set low_loads [bit_loads $low_net]
  if {([llength $high_loads] > 0) == ([llength $low_loads] > 0)} {
    eco_error "revision bit $bit is read from [expr {[llength $high_loads] > 0 ? "both" : "neither"} ] of its cells"
  }
  set value [expr {[llength $high_loads] > 0}]
  if {$value == (($revision >> $bit) & 1)} {
    continue
  }
  if {$high_net eq "NULL" || $low_net eq "NULL"} {
    eco_error "a cell of revision bit $bit has no net"
  }
  set target [expr {$value ? $low_net : $high_net}]
  foreach iterm [concat $high_loads $low_loads] {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $target
  }
  lappend moved_bits $bit
}
puts "ECO revision: 0x[format %04X $revision], bits [join $moved_bits {, }] moved to the other cell of their pair"

# USED SPARES
set handle [open $::env(ECO_SPARE_FILE) w]
foreach entry $used {
  puts $handle [join $entry "\t"]
}
close $handle
puts "ECO spares: [llength $used] used, [llength [lsearch -all -index 1 $used SDFHx1]] of them flops, farthest [tcl::mathfunc::max {*}[lmap entry $used {lindex $entry 3}]] um from its logic"

# ROUTING OF TOUCHED NETS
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
  -output_drc [file join $::env(PNR_DIR) metal_eco_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_notch_wires [notch_areas]
set markers [route_markers [file join $::env(PNR_DIR) metal_eco_drc.rpt]]
puts "ECO route: $markers markers"
if {$markers > 0} {
  eco_error "the router left $markers markers"
}

# BASE LAYERS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
  dict unset start_cells $name
}
dict for {name record} $start_cells {
  lappend changed "$name removed"
}
if {[llength $changed] > 0} {
  eco_error "cells changed: [join [lrange $changed 0 9] {, }]"
}
puts "ECO base layers: every cell keeps its master, place and orientation"

# HAND-OFF
check_placement -verbose
check_supplies
write_views metal_eco

# TIMING OF THE TOUCHED ENDPOINTS
set endpoints {}
foreach flop [concat [list $full_flop $lost_flop] $rdata_flops] {
  lappend endpoints "[$flop getName]/D"
}
foreach flop [concat [list $full_flop $lost_flop] $scan_next] {
  lappend endpoints "[$flop getName]/SI"
}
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
  }
}
