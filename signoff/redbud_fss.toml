include = ["signoff/redbud_fss.limits.toml", "signoff/redbud_fss_feed_points.toml"]
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/synth/redbud_fss.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The layout uses the seven-layer technology that the flow derives from the kit, with the kit's cells.
[platform]
lef = ["build/tech/asap7_7m_tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/redbud_fss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redbud_fss_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cross_req", "u_regs.core_ack", "u_regs.core_busy"]
reason = "request, acknowledge and core-busy levels of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.u_sync.stage1"]
reason = "register reset port, asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "core reset port, asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_q", "u_reg_bridge.wdata_q", "u_reg_bridge.addr_q"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_wdata_msb", "u_regs.access_addr"]
reason = "access held in clk_reg while the request level is high, captured by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held by the core while its acknowledge level is high, captured after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
         "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register has a field in write-data bits 30 to 16; bit 31 selects the stash in TABLE_SELECT"

# HAND-OFF VIEWS
# The committed abstract and timing models must equal those that make views builds from the
# layout; -D views=FOLDER compares them with another build. The abstract is byte for byte that of
# releases 2.1 and 2.2.
[vars]
views = "build/views"

[[rebuilt]]
committed = "views/redbud_fss.lef"
built = "$views/redbud_fss.lef"

[[rebuilt]]
committed = "views/redbud_fss_*.lib"
built = "$views/redbud_fss_*.lib"

# SPEED GRADE
# The specification's 943 ps is the longest period allowed. Releases from 2.0 on are the 1.30 GHz grade.
[[goal]]
figure = "period_ns"
max = 0.769

# REVISION BITS
[[coverage.exclude]]
module = "fss_metal_bit"
reason = "each revision bit is a tie cell's constant, which a metal fix changes and no stimulus can"

# POWER
# The workload's power at TT. Release 2.3 (run R41) spent 142.8 mW, 69.9 mW of it on the SRAMs' clock
# pins (3.49 mW a macro at 769 ps), which see every clock edge. Gated by their chip enables, the
# macros are clocked only in the shares of cycles that the workload enables them (table 0.194,
# replay 0.497, merge queue 0.110): 142.8 - 69.9 + 3.49 x (16 x 0.194 + 2 x 0.497 + 2 x 0.110) =
# 88.0 mW, before the gates' own cost and any standard-cell recovery. The limit leaves 2 mW of that
# margin (Redbud-FSS specification, section Release 3.0 power).
[[goal]]
figure = "power_mw"
max = 90.0
