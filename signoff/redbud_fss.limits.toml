# Redbud-FSS sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["learn_*", "lookup_*", "result_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["sync_tx_*", "sync_rx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookup_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_update_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 8.0

# OUTLINE AT RTL FREEZE
# The frozen RTL at 50% starting utilization over the L's core gives a 228.150 um by 207.360 um box.
[[goal]]
figure = "die_area_um2"
max = 47310.0
