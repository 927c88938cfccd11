source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners [file join $::env(PNR_DIR) recover.odb]

# FILL
# Every row is filled, so that each n-well run reaches a tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# HAND-OFF
write_views final 1
