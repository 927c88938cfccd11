# expect: spare_reach
# message: AND2x2
# input: odb
# The AND2x2 removal of floorplan_spare_reach_and2 on the ECO's database: a register that lacks
# spares of the fix with every spare counted still fails, whatever the fix has used.
source [file join [file dirname [info script]] floorplan_spare_reach_and2.tcl]
