source [file join [file dirname [info script]] backend.tcl]

load_corners $::env(DETAIL_PLACE_ODB)
set block [ord::get_db_block]

# Options of the tree builder beyond OpenROAD's own come from the tool's make include.
proc tool_args {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# The platform's clock wire estimate is 51 ohm/um, the M5 tracks that carry the trunks have 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM CLOCK GATES OFF THE TREE
# The tree builder would hang every SRAM's clock gate on one macro tree of its own, clocked without
# regard to the registers that drive the SRAM inputs. The gates get their own branches from the
# clock root once the register tree stands, and the lead that SRAM input hold needs is measured on
# the SRAM clock pins behind them.
set srams [macro_instances]
set clock_root ""
foreach sram $srams {
  set pin [[sram_clock_gate $sram] findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    flow_error "the clock gate of [$sram getName] has no clock"
  }
  if {$clock_root ne "" && $net ne $clock_root} {
    flow_error "SRAM clock gates are clocked from [$clock_root getName] and [$net getName], one net is expected"
  }
  set clock_root $net
  $pin disconnect
}
set clock_root_name [$clock_root getName]

# REGISTER TREE
# Branches behind the clock gates are balanced against the free ones.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFER) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CTS_BUFFER) \
  -balance_levels \
  {*}[tool_args CTS_TREE_ARGS]
report_cts -out_file [file join $::env(PNR_DIR) cts_tree.rpt]

# The spare flops have their leaves now and become dont_touch like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops on the tree: $spare_flops, now dont_touch"
estimate_parasitics -placement

# PORT CAPTURE BRANCHES
# An input's budget counts from a reference register at the mean clock arrival, and the sign-off
# gives the clock path that the reference shares with the capturing register no reconvergence
# credit. At FF a capture register at the mean therefore reads its clock about 30 ps after the
# launch, which the hold repair would make up with buffers on every port bit. The tree builder puts
# the registers that capture inputs with a hold check on leaves and gated branches of their own.
# Each such branch is hung one level higher, through a buffer sized so that its registers are
# clocked PORT_CAPTURE_LEAD ahead of the clock's mean at SS, inside the port register skew of 30 ps.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  expr {$pin ne "NULL" ? $pin : [$inst findITerm A]}
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Registers below a cell of the tree, remembered by cell
proc tree_registers {inst} {
  global tree_registers
  set name [$inst getName]
  if {![info exists tree_registers($name)]} {
    set found {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "CLK" && ![is_clock_gate $cell]} {
          lappend found [$cell getName]
        } else {
          lappend found {*}[tree_registers $cell]
        }
      }
    }
    set tree_registers($name) $found
  }
  return $tree_registers($name)
}

proc mean_register_arrival {names corner} {
  mean [lmap name $names {clock_arrival [get_pins $name/CLK] $corner}]
}

# The most that any of the registers leads the clock's mean
proc largest_lead {names mean corner} {
  tcl::mathfunc::max {*}[lmap name $names {expr {$mean - [clock_arrival [get_pins $name/CLK] $corner]}}]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set capture {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports ||
      [tcl::mathop::| 0 {*}[lmap pattern $::env(UNTIMED_HOLD_INPUTS) {string match $pattern $name}]]} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $end is_port]} {
      set inst [$block findInst [get_full_name [$end instance]]]
      if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
        dict set capture [$inst getName] 1
      }
    }
  }
}

# The highest cell of the tree under which nearly all registers capture inputs
set roots {}
foreach name [dict keys $capture] {
  set cell [clock_driver [[[$block findInst $name] findITerm CLK] getNet]]
  set root ""
  while {$cell ne "" && [clock_input $cell] ne "NULL"} {
    set below [tree_registers $cell]
    set captured [llength [lmap register $below {expr {[dict exists $capture $register] ? 1 : [continue]}}]]
    if {$captured < 0.8 * [llength $below]} {
      break
    }
    set root $cell
    set cell [clock_driver [[clock_input $cell] getNet]]
  }
  if {$root ne ""} {
    dict set roots [$root getName] $root
  }
}

set means [dict create]
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    dict set means [get_name $clock] $corner [mean_register_arrival \
      [lmap pin [register_clock_pins [get_name $clock]] {get_full_name [$pin instance]}] $corner]
  }
}

set lead_cells {}
set index 0
dict for {root_name root} $roots {
  set input [clock_input $root]
  set upper [clock_driver [$input getNet]]
  if {$upper eq "" || [is_clock_gate $upper] || [[clock_input $upper] getNet] eq "NULL"} {
    continue
  }
  set registers [tree_registers $root]
  set clock [get_name [lindex [get_property [get_pins [lindex $registers 0]/CLK] clocks] 0]]
  set mean [dict get $means $clock slow]
  set before [expr {$mean - [mean_register_arrival $registers slow]}]
  # A branch that leads already stays where it is.
  if {$before >= $::env(PORT_CAPTURE_LEAD)} {
    continue
  }

  set leaf_net [$input getNet]
  set net [odb::dbNet_create $block port_capture_clock_$index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(PORT_CAPTURE_BUFFERS) 0]] \
                port_capture_lead_$index]
  [$buffer findITerm A] connect [[clock_input $upper] getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED

  # No register of the branch may lead the mean by more than PORT_CAPTURE_SKEW_LIMIT. Unbounded,
  # one branch of 153 registers came out 43.9 ps ahead, and the sign-off's port register skew
  # failed at 44.6 ps (run R54).
  set best ""
  foreach master $::env(PORT_CAPTURE_BUFFERS) {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set lead [expr {$mean - [mean_register_arrival $registers slow]}]
    if {[largest_lead $registers $mean slow] > $::env(PORT_CAPTURE_SKEW_LIMIT)} {
      continue
    }
    if {$best eq "" || abs($lead - $::env(PORT_CAPTURE_LEAD)) < abs([lindex $best 1] - $::env(PORT_CAPTURE_LEAD))} {
      set best [list $master $lead]
    }
  }
  lassign [expr {$best eq "" ? [list "" $before] : $best}] master lead
  if {$lead <= $before} {
    $input disconnect
    $input connect $leaf_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    continue
  }
  $buffer swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set fast_lead [expr {[dict get $means $clock fast] - [mean_register_arrival $registers fast]}]
  lappend lead_cells $buffer
  puts [format "Port capture branch %s (%d registers) on %s by %s: lead %.1f ps at SS, was %.1f, the earliest register %.1f; %.1f ps at FF" \
          $root_name [llength $registers] [[$upper getMaster] getName] $master $lead $before \
          [largest_lead $registers $mean slow] $fast_lead]
  incr index
}
puts "Port capture branches: [llength $lead_cells] of [dict size $roots] hung higher, [dict size $capture] registers capture inputs"

# SRAM BRANCH
# Facing SRAMs have their clock pins across one channel from each other, and each such pair gets
# a branch of its own.
proc clock_pairs {macros gap} {
  set pairs {}
  set left $macros
  while {[llength $left] > 0} {
    set sram [lindex $left 0]
    set left [lrange $left 1 end]
    lassign [[$sram findITerm $::env(SRAM_CLOCK_PIN)] getAvgXY] - x y
    set pair [list $sram]
    foreach other $left {
      lassign [[$other findITerm $::env(SRAM_CLOCK_PIN)] getAvgXY] - other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $gap} {
        lappend pair $other
        set left [lsearch -all -inline -not -exact $left $other]
      }
    }
    lappend pairs $pair
  }
  return $pairs
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Earliest register arrival among the flops that drive a pair's SRAM inputs, and that flop's
# clock pin. Registers of another clock reach the SRAM only through a bounded crossing with no
# hold check, so they set no lead.
proc driver_arrival {pair corner} {
  set block [ord::get_db_block]
  set clocks [lmap clock [get_property [sta_pin [[lindex $pair 0] findITerm $::env(SRAM_CLOCK_PIN)]] clocks] {get_name $clock}]
  set inputs {}
  foreach sram $pair {
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [sta_pin $iterm]
      }
    }
  }
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    set same_clock 0
    foreach clock [get_property $start clocks] {
      if {[get_name $clock] in $clocks} {
        set same_clock 1
      }
    }
    if {!$same_clock} {
      continue
    }
    if {[[[$block findInst [get_full_name [$start instance]]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $start $corner]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $start]]
    }
  }
  if {$earliest eq ""} {
    flow_error "no register drives the SRAMs [lmap sram $pair {$sram getName}]"
  }
  return $earliest
}

proc pair_arrival {pair corner} {
  set arrivals {}
  foreach sram $pair {
    lappend arrivals [clock_arrival [sta_pin [$sram findITerm $::env(SRAM_CLOCK_PIN)]] $corner]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

proc add_buffer {name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::branch_cells $buffer
  return $buffer
}

# Each pair has a head buffer at the clock root, beside the register tree's first buffer.
set pairs [clock_pairs $srams [dbu $::env(SRAM_PAIR_GAP)]]
set root_loads [lmap iterm [$clock_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $root_loads] == 0} {
  flow_error "the tree builder left nothing on $clock_root_name"
}
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y

set branch_cells {}
set branch_nets {}
set trunks {}
set index 0
foreach pair $pairs {
  set trunk [odb::dbNet_create $block sram_clock_$index]
  lappend branch_nets $trunk
  lappend trunks $trunk
  add_buffer sram_clock_head_$index $clock_root $trunk $root_x $root_y

  foreach sram $pair {
    [[sram_clock_gate $sram] findITerm CLK] connect $trunk
  }
  incr index
}

# The tree builder buffers each trunk from its head to the SRAM clock gates. Given the trunk
# nets alone, it leaves the register tree and the gates' own short nets as they stand.
clock_tree_synthesis \
  -clk_nets [lmap net $trunks {$net getName}] \
  -buf_list $::env(CTS_BUFFER) \
  -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_size $::env(SRAM_CLUSTER_SIZE) \
  {*}[tool_args CTS_BRANCH_ARGS]

# The gated clock runs from the gate up a pin channel, where no cell can stand, so it is drawn at
# twice the width and spacing to keep the SRAM clock edge sharp.
set widths {}
set spacings {}
set routing 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq $::env(MIN_CLK_ROUTING_LAYER)} {
    set routing 1
  }
  if {$routing && [$layer getType] eq "ROUTING"} {
    lappend widths [$layer getName] [microns [expr {2 * [$layer getWidth]}]]
    lappend spacings [$layer getName] [microns [expr {2 * [$layer getSpacing]}]]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    set routing 0
  }
}
create_ndr -name sram_clock -width $widths -spacing $spacings
foreach sram $srams {
  assign_ndr -ndr sram_clock -net [[[$sram findITerm $::env(SRAM_CLOCK_PIN)] getNet] getName]
}
estimate_parasitics -placement

# The branches start at the root, and where that still leaves less than the lead at FF, the
# whole register tree is delayed by buffers at its root.
proc worst_lead {pairs corner} {
  set worst ""
  foreach pair $pairs {
    lassign [driver_arrival $pair $corner] arrival driver
    set lead [expr {$arrival - [pair_arrival $pair $corner]}]
    if {$worst eq "" || $lead < [lindex $worst 0]} {
      set worst [list $lead $driver]
    }
  }
  return $worst
}

lassign [worst_lead $pairs fast] lead driver
set delay_index 0
while {$lead < $::env(SRAM_CLOCK_LEAD)} {
  if {$delay_index >= $::env(CTS_ROOT_DELAY_LIMIT)} {
    flow_error "SRAM branches lead by [format %.1f $lead] ps at FF after $delay_index root buffers, under $::env(SRAM_CLOCK_LEAD) ps"
  }
  puts "SRAM branches lead by [format %.1f $lead] ps at FF, root delay buffer $delay_index added"
  set delayed [odb::dbNet_create $block clock_root_delayed_$delay_index]
  lappend branch_nets $delayed
  foreach load $root_loads {
    $load disconnect
    $load connect $delayed
  }
  set delay [add_buffer clock_root_delay_$delay_index $clock_root $delayed $root_x $root_y]
  set root_loads [list [$delay findITerm A]]
  estimate_parasitics -placement
  set before $lead
  lassign [worst_lead $pairs fast] lead driver
  if {$lead < $before + 1.0} {
    flow_error "a root delay left the SRAM lead at [format %.1f $lead] ps: $driver, which drives an SRAM input, is not clocked behind the root"
  }
  incr delay_index
}
puts "SRAM branches lead by [format %.1f $lead] ps at FF with $delay_index root delay buffers"

# CLOCK PORT BUFFERS
# Each clock port would drive the root of its tree across half the die from the port's own weak
# driver, which gives the root buffers a slow edge. A buffer at the pin drives that wire instead,
# with repeaters on the straight line to the root at most CLOCK_PORT_REPEAT_DISTANCE apart.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set net [$port getNet]
    set loads [$net getITerms]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set root_x [expr {round([mean [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]])}]
    set root_y [expr {round([mean [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]])}]
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    set stages [expr {max(1, int(ceil(double($distance) / [dbu $::env(CLOCK_PORT_REPEAT_DISTANCE)])))}]

    set driver $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffered [odb::dbNet_create $block [$net getName]_port_$stage]
      lappend branch_nets $buffered
      add_buffer [$net getName]_port_buffer_$stage $driver $buffered \
        [expr {$x + ($root_x - $x) * $stage / $stages}] [expr {$y + ($root_y - $y) * $stage / $stages}]
      set driver $buffered
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver
    }
    puts "Clock port [$port getName]: $stages buffers over [format %.1f [microns $distance]] um to the root"
  }
}
estimate_parasitics -placement
lassign [worst_lead $pairs fast] lead driver
puts "Clock port buffers: SRAM branches lead by [format %.1f $lead] ps at FF"

# Repair must neither size nor remove the branch, or the lead moves.
foreach cell [concat $::branch_cells $lead_cells] {
  set_dont_touch [get_cells [$cell getName]]
}
foreach net $branch_nets {
  set_dont_touch [get_nets [$net getName]]
}

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are read again now, on
# the estimate of the tree's wires.
set ::clock_tree_built 1
read_port_budgets
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# STAGE REPORT
set report [open [file join $::env(PNR_DIR) cts.rpt] w]
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set arrivals [lmap pin [register_clock_pins [get_name $clock]] {clock_arrival $pin $corner}]
    puts $report [format "%s %s: registers clocked from %.1f to %.1f ps, mean %.1f ps" $corner [get_name $clock] \
                    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
  set index 0
  foreach pair $pairs {
    set lead [expr {[lindex [driver_arrival $pair $corner] 0] - [pair_arrival $pair $corner]}]
    puts $report [format "%s: SRAM branch %d (%d macros) leads its drivers by %.1f ps" $corner $index [llength $pair] $lead]
    incr index
  }
  puts $report "$corner: worst setup slack [worst_slack $corner max] ps, worst hold slack [worst_slack $corner min] ps"
}
close $report

lassign [worst_lead $pairs fast] lead driver
if {$lead < $::env(SRAM_CLOCK_LEAD)} {
  flow_error "after repair the SRAM branches lead by [format %.1f $lead] ps at FF, under $::env(SRAM_CLOCK_LEAD) ps"
}
puts "Clock tree: SRAM lead [format %.1f $lead] ps at FF, $delay_index root delay buffers"
puts "Timing after the clock tree: worst setup slack [worst_slack slow max] ps at SS, worst hold slack [worst_slack fast min] ps at FF"

save_stage cts
