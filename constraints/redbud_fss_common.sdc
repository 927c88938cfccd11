# CLOCKS
# core_period, scan_mode_value and scan_en_value come from the mode file
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# Clock pins stay on the fine part of the flop tables, whose clock slew points step from 80 to 160 ps.
set_max_transition -clock_path 80 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]
set_max_transition -clock_path 80 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# The layout flow sets ::test_inputs_free, so that one pass repairs the functional and the shift
# paths alike. Sign-off and synthesis hold the test inputs by mode.
set test_inputs_free [expr {[info exists ::test_inputs_free] && $::test_inputs_free}]
if {!$test_inputs_free} {
  # scan_mode selects the reset bypass and forces every clock gate and SRAM enable, fixed per mode
  set_case_analysis $scan_mode_value [get_ports scan_mode]
  # scan_en selects the scan input of every flop, fixed per mode
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM model has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# pipeline learn, lookup and result
set pipeline_inputs [get_ports {learn_valid learn_data[*] lookup_valid lookup_key[*]}]
set pipeline_outputs [get_ports {learn_ready lookup_ready result_valid result_data[*]}]
set_input_delay {*}$core_outside -max 380 $pipeline_inputs
set_input_delay {*}$core_outside -min 0 $pipeline_inputs
set_output_delay {*}$core_outside -max 380 $pipeline_outputs
set_output_delay {*}$core_outside -min 0 $pipeline_outputs

# sync link
set link_inputs [get_ports {sync_tx_ready sync_rx_valid sync_rx_data[*] sync_rx_last}]
set link_outputs [get_ports {sync_tx_valid sync_tx_data[*] sync_tx_last sync_rx_ready}]
set_input_delay {*}$core_outside -max 330 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 330 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 5000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan, chain 15 in the clk_reg domain and chains 0 to 14 in the core
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# test inputs, timed in the layout flow alone so that they get buffer trees
if {$test_inputs_free} {
  set_input_delay {*}$core_outside 0 [get_ports {scan_mode scan_en}]
  # Each holds one value in every mode that the sign-off times, so no path from them has a hold check.
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
}

# RESETS
# Both resets are asserted asynchronously and enter two-stage synchronizers in their own domain, so
# they are bounded to one core period instead of timed against a clock. The input delays only give
# the ports a launching clock, and the bound below replaces their setup check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
# A synchronizer's first stage has no hold relation to the asynchronous reset port.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# REGISTER BRIDGE CROSSING
# The request and acknowledge cross through two-flop synchronizers, and the address, write data and
# read data are held until the synchronized level has been seen. The functional core period bounds
# every path in both modes, so held data settles before the second stage can enable its capture.
set functional_core_period 769
set_max_delay -ignore_clock_latency $functional_core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $functional_core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
