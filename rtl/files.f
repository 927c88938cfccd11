rtl/fss_pkg.sv
rtl/fss_sync.sv
rtl/fss_reset_sync.sv
rtl/fss_clock_gate.sv
rtl/fss_metal_bit.sv
rtl/fss_sram_256x64.sv
rtl/fss_hash.sv
rtl/fss_table.sv
rtl/fss_stash.sv
rtl/fss_lookup.sv
rtl/fss_update.sv
rtl/fss_learn.sv
rtl/fss_framer.sv
rtl/fss_merge.sv
rtl/fss_regs.sv
rtl/fss_reg_bridge.sv
rtl/redbud_fss.sv
