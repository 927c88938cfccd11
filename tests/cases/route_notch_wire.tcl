# A sync receive wire that runs on past its pin into the notch.
source [file join [file dirname [info script]] .. .. flow backend.tcl]
read_db [file join $::env(PNR_DIR) route.odb]
set block [ord::get_db_block]
set net [$block findNet {sync_rx_data[0]}]
set pin [lindex [[lindex [[$block findBTerm {sync_rx_data[0]}] getBPins] 0] getBoxes] 0]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
$encoder newPath [$pin getTechLayer] ROUTED
$encoder addPoint [$pin xMax] $y
$encoder addPoint [expr {[$pin xMax] + 2000}] $y
$encoder end

check_notch_wires [notch_areas]
