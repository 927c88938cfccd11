# expect: notch
# message: is routed over the notch
# A sync receive wire that runs on 3 um past its pin on the notch's west edge, on M4 into the
# notch. The placed design has no signal wires, so the case routes this one itself.
set block [ord::get_db_block]
set bterm [$block findBTerm {sync_rx_data[0]}]
set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$bterm getNet]]
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint [$pin xMin] $y
$encoder addPoint [expr {[$pin xMax] + 3000}] $y
$encoder end
