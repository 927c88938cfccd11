# DESIGN, KIT AND LAYERS
export DESIGN_NAME     = redbud_fss
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
export ASAP7_USE_VT    = LVT SLVT
export SC_LEF          = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export LIB_FILES       = $(foreach vt,$(ASAP7_USE_VT),$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
                           $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
                         $(LIB_DIR)/fakeram_256x64.lib
export SDC_FILE        = constraints/redbud_fss_func.sdc
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFFL* DFFASR* DHL* DLL*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
# The outline, frozen at RTL freeze, and the core's inset from it in rows
export CORE_UTILIZATION   = 50
export OUTLINE_ASPECT     = 1.1
export OUTLINE_WIDTH      = 228.150
export OUTLINE_HEIGHT     = 207.360
export CORE_INSET_ROWS    = 1
export NOTCH_WIDTH_SHARE  = 0.35
export NOTCH_HEIGHT_SHARE = 0.40
export PLACE_SITE         = asap7sc7p5t
export MACRO_MASTER       = fakeram_256x64
export TABLE_MACRO_REGEX  = u_table.*g_way\D*([0-9]+)
export REPLAY_MACRO_REGEX = u_framer
export QUEUE_MACRO_REGEX  = u_merge
export NORTH_WEST_WAYS    = 0 1
export SOUTH_EAST_WAYS    = 2 3
export MACRO_CHANNEL      = 5.4
export MACRO_BACK_GAP     = 1.08
export MACRO_ROW_GAP      = 4.05
export SYNC_MACRO_SPACE   = 18
export MACRO_ROWS_HALO_X  = 2.7
export MACRO_ROWS_HALO_Y  = 2.16
# Macro rows start on a multiple of 2.16 um, the common multiple of the 0.27 um row height and the
# 0.048 um M4 track pitch, so the SRAMs' M4 pins land on router tracks.
export MACRO_Y_STEP       = 2.16

# PINS
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL   = M5
export PIN_WEST_LEARN        = learn_*
export PIN_WEST_LOOKUP       = lookup_* result_*
export PIN_NOTCH_SOUTH       = sync_tx_*
export PIN_NOTCH_WEST        = sync_rx_*
export PIN_SOUTH             = reg_* clk_reg rst_reg_n clk_core rst_core_n scan_*
export PIN_EDGE_MARGIN       = 4

# TAPS
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE  = 25

# POWER GRID
export PDN_FOLLOW_WIDTH  = 0.018
export PDN_M5_WIDTH      = 0.12
export PDN_M5_PITCH      = 5.4
export PDN_M5_OFFSET     = 0.3
export PDN_M6_WIDTH      = 0.288
export PDN_M6_PITCH      = 5.4
export PDN_M6_OFFSET     = 0.513
export PDN_M7_WIDTH      = 0.544
export PDN_M7_PITCH      = 12.8
export PDN_M7_VDD_CENTRE = 3.2
export PDN_M7_VSS_CENTRE = 9.6
export PDN_V6_CUT_PITCH  = 0.08

# SCAN
export SCAN_CHAINS        = 16
export SCAN_REG_CHAIN     = 15
export SCAN_REG_CLOCK     = clk_reg
export SCAN_CORE_CLOCK    = clk_core
export SCAN_FLOP_MAP      = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SYNC_FIRST_STAGE_REGEX = _sync\W.*stage1
export SCAN_BAND_HEIGHT   = 14

# SPARE CELLS
# Clusters cover every placed cell within SPARE_COVER_RADIUS of their centre, 4 um under the 25 um
# target for the 2 um bins and the spread of a legalized cluster. Every control register must find
# the planned fix (release 1.2's STASH_PEAK change) within SPARE_REACH of the centres, 4 um under
# the 50 um target.
export SPARE_COVER_RADIUS   = 21
export SPARE_CANDIDATE_GRID = 4
export SPARE_KIND_RADIUS    = 25
export SPARE_REACH          = 46
export SPARE_CELL_SUFFIX    = _ASAP7_75t_L
export SPARE_TIE_FANOUT     = 24
export SPARE_REACHABLE      = 2
export SPARE_CLUSTER_LIMIT  = 40
export SPARE_DATAPATH_SHARE = 0.2
# Rows between two macro rows closer than this are reached only down the pin channels
export MACRO_ROW_GAP_LIMIT  = 14
export SPARE_CONTROL_UNITS  = u_framer u_merge u_update u_regs u_reg_bridge u_stash u_learn u_core_reset u_reg_reset
export SPARE_DATAPATH_UNITS = u_lookup u_table
export SPARE_CONTROL_PORTS  = reg_* *_valid *_ready *_last
export SPARE_CONTROL_MIX    = SDFHx1:1 INVx1:1 BUFx2:1 NAND2x1:1 NOR2x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 AO22x1:1
export SPARE_DATAPATH_MIX   = SDFHx1:1 INVx1:1 BUFx2:1 NAND2x1:1 NOR2x1:1 AO22x1:1
export SPARE_FIX_SET        = SDFHx1:6 INVx1:8 AND2x2:7 NOR2x1:7 OR2x2:7 AOI22x1:6 MAJx2:5 AND4x1:5 NOR3x1:1
export REVISION_ANCHOR      = u_reg_bridge
export REVISION_CELL_REGEX  = ^u_reg_bridge\.g_revision\\?\[([0-9]+)\\?\]\.u_revision_bit\.u_(high|low)$$

# PLACEMENT
export PLACE_DENSITY     = 0.62
# Global placement stops at 3% overflow rather than the usual 10%. At 10% the cells still lying
# over the SRAMs were legalized up to 65 um away, which cost 200 ps on the framer's paths.
export PLACE_OVERFLOW    = 0.03
export SETUP_GOAL_PS     = -47
# An SRAM's clock gate stands within this distance of the SRAM's clock pin, across the macro rows'
# halo and, for a row on the die's edge, down the pin channel to the first free row.
export SRAM_GATE_REACH   = 60
export SRAM_CLOCK_GATE   = ICGx8DC_ASAP7_75t_L
