# FUNCTIONAL MODE
set core_period 769
set scan_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] redbud_fss_common.sdc]

# SCAN PORTS
# With scan_en low no flop captures its scan input, and scan_out carries nothing that is sampled.
# The shift mode times the core chains at 10 ns; here only setup is dropped, so hold stays checked.
set_false_path -setup -from $core_scan_inputs
set_false_path -setup -to $core_scan_outputs
