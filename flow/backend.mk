# LAYOUT FILES
PNR_DIR          ?= build/pnr
DETAIL_PLACE_ODB ?= $(PNR_DIR)/8_detail_place.odb
SCAN_CHAIN_FILE  ?= $(PNR_DIR)/scan_chains.txt
export PNR_DIR DETAIL_PLACE_ODB
export TECH_LEF          ?= build/tech/asap7_7m_tech.lef
export RC_TCL            ?= build/tech/setRC.tcl
export LAYER_TECH        ?= build/tech/asap7_7m.lyt
export FAST_LIB_FILES    ?= $(subst _SS_nldm_,_FF_nldm_,$(LIB_FILES))
export TYPICAL_LIB_FILES ?= $(subst _SS_nldm_,_TT_nldm_,$(LIB_FILES))

# CLOCK TREE
# CTS_MAX_SKEW, CTS_SINK_SLEW and SRAM_CLOCK_SLEW reach the tree builder through the tool's make
# include. The gated branches spread as far as their registers (a stash entry covers about 80 by
# 90 um), so their roots get a stronger buffer.
export MIN_CLK_ROUTING_LAYER ?= M4
export CTS_BUFFER            = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER       = BUFx16f_ASAP7_75t_L
export CTS_WIRE_LAYER        = M5
export CTS_MAX_SKEW          = 25
export CTS_SINK_SLEW         = 45
export CTS_ROOT_DELAY_LIMIT  = 10
export SRAM_CLOCK_PIN        = clk
export SRAM_CLOCK_LEAD       = 75
export SRAM_PAIR_GAP         = 8
export SRAM_CLUSTER_SIZE     = 2
export SRAM_CLOCK_SLEW       = 40
export CLOCK_PORT_REPEAT_DISTANCE = 40
# Inputs from which no path has a hold check: the resets are false paths for hold, and the test
# inputs hold one value in each mode.
export UNTIMED_HOLD_INPUTS   = rst_core_n rst_reg_n scan_mode scan_en
# Registers that capture the other inputs are clocked this much ahead of the clock's mean at SS
# (ps), through one of these buffers. None of them leads the mean by more than the skew limit, the
# plan's port register skew of 30 ps less 5 ps for what routing adds.
export PORT_CAPTURE_LEAD     = 20
export PORT_CAPTURE_SKEW_LIMIT = 25
export PORT_CAPTURE_BUFFERS  = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                               BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SETUP_MARGIN          = 0
export HOLD_MARGIN           = 10
# The detailed route took up to 5.1 ps of hold at FF off the global routes' estimate (run R55), so
# repair on the global routes keeps that much more.
export ROUTE_HOLD_MARGIN     = 15
# Registers whose mean clock arrival lies this near the clock's mean may each be the sign-off's
# reference for the port budgets (ps).
export PORT_REFERENCE_BAND   = 0.5

# ROUTING
export GRT_LAYER_ADJUSTMENT = 0.25
# An obstruction counts as wide metal, so a notch pin needs 72 nm of open space on both sides.
export NOTCH_PIN_CLEARANCE  = 0.072

# RECOVERY
# After routing, cells step back to LVT or a smaller drive wherever every endpoint keeps this much
# setup slack at both corners (ps), in the flow's own extraction, which reads setup about 7 ps worse
# than the sign-off's. Only cells with this much more slack at their output are tried, in rounds.
export RECOVER_SETUP_MARGIN = 15
export RECOVER_CELL_SLACK   = 20
export RECOVER_ROUNDS       = 3
# Slew limit while the stage runs (ps), 30 ps under the kit's 320 ps at SS: rerouting the nets of
# smaller cells moved slews by up to 5 ps.
export RECOVER_MAX_SLEW     = 290

# FINISHING
# Fillers come in each threshold flavour in use, since a row's implant follows its cells.
FILL_MASTERS      = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(addsuffix _ASAP7_75t_$(patsubst %VT,%,$(vt)),$(FILL_MASTERS)))
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS          = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# ECO
# The timing ECO mends only what the sign-off fails, setup or hold slack below 0 at its corners, so
# a layout with no violation comes out unchanged. At a hold margin of exactly 0 the repair still pads
# endpoints that meet hold narrowly (459 cells changed on release 1.1), and just below 0 it does not.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = -0.001
SIGNOFF_PARASITICS   ?= build/signoff/$(DESIGN_NAME)/parasitics
export ECO_SPEF_SLOW ?= $(firstword $(wildcard $(SIGNOFF_PARASITICS)/*SS*.spef) $(SIGNOFF_PARASITICS)/SS.spef)
export ECO_SPEF_FAST ?= $(firstword $(wildcard $(SIGNOFF_PARASITICS)/*FF*.spef) $(SIGNOFF_PARASITICS)/FF.spef)

# STAGES
BACKEND_TCL = flow/util.tcl flow/backend.tcl flow/backend.mk $(wildcard constraints/*.sdc)

# $(call backend_stage,NAME): run flow/NAME.tcl and print its summary lines
define backend_stage
	@echo "Stage $(1)"
	@$(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^[A-Z][A-Za-z0-9 ]*: ' $(PNR_DIR)/$(1).log || true
endef

$(PNR_DIR)/cts.odb: $(DETAIL_PLACE_ODB) flow/cts.tcl $(BACKEND_TCL)
	$(call backend_stage,cts)

$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb flow/route.tcl $(BACKEND_TCL)
	$(call backend_stage,route)

$(PNR_DIR)/recover.odb: $(PNR_DIR)/route.odb flow/recover.tcl $(BACKEND_TCL)
	$(call backend_stage,recover)

FINAL_FILES = $(addprefix $(PNR_DIR)/,final.odb final.def final.v final.spef final_slow.sdf final_fast.sdf)
$(FINAL_FILES) &: $(PNR_DIR)/recover.odb flow/finish.tcl $(BACKEND_TCL)
	$(call backend_stage,finish)

# The ECO starts from the sign-off's own extraction of the final layout, so sign-off runs first.
ECO_FILES = $(addprefix $(PNR_DIR)/,eco.odb eco.def eco.v eco.spef eco_slow.sdf eco_fast.sdf)
$(ECO_FILES) &: $(PNR_DIR)/final.odb flow/eco.tcl $(BACKEND_TCL) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
	$(call backend_stage,eco)

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.def flow/stream.py $(LAYER_TECH)
	$(PYTHON_EXE) flow/stream.py --def $< --tech $(LAYER_TECH) --out $@ $(CELL_GDS) > $(PNR_DIR)/$*_stream.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/$*_stream.log; exit 1; }

.PHONY: cts route recover finish gds eco
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
recover: $(PNR_DIR)/recover.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds
eco: $(PNR_DIR)/eco.gds

# OWN CHECKS
# They judge the final layout, or the ECO's once it exists: make CHECKED=eco.
CHECKED     ?= final
CHECK_DIR    = $(PNR_DIR)/checks
CHECK_MODES  = func shift
CHECK_CORNERS = slow typical fast
KIT_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: check-layers check-outline check-slvt check-clocks check-scan check-x backend-checks backend-check-cases feed-points

check-layers: $(PNR_DIR)/$(CHECKED).gds
	$(PYTHON_EXE) scripts/layer_check.py $< --tech $(LAYER_TECH) --kit-tech $(KIT_LAYER_TECH)

# Every shape of the GDS inside the L, on every layer
check-outline: $(PNR_DIR)/$(CHECKED).gds
	$(PYTHON_EXE) scripts/outline_check.py $< --tech $(LAYER_TECH)

check-slvt: $(PNR_DIR)/$(CHECKED).v
	$(PYTHON_EXE) scripts/slvt_share.py $<

# $(call clock_report,SDC FOR A MODE or empty): every mode and corner, each in a session of its own
define clock_report
	@mkdir -p $(CHECK_DIR); status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$(if $(1),$(1),constraints/$(DESIGN_NAME)_$$mode.sdc) \
	  CLOCK_ODB=$(PNR_DIR)/$(CHECKED).odb CLOCK_SPEF=$(PNR_DIR)/$(CHECKED).spef \
	  $(PNR) scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^\(func\|shift\) \|CLOCK REPORT\|FLOW ERROR' $(CHECK_DIR)/clock_report_$${mode}_$$corner.log; \
	done; done; exit $$status
endef

check-clocks: $(PNR_DIR)/$(CHECKED).odb $(PNR_DIR)/$(CHECKED).spef
	$(call clock_report,)

check-scan: $(PNR_DIR)/$(CHECKED).v $(PNR_DIR)/$(CHECKED)_fast.sdf $(SCAN_CHAIN_FILE)
	SIM="$(SIM)" $(PYTHON_EXE) scripts/scan_shift.py $< --sdf $(PNR_DIR)/$(CHECKED)_fast.sdf \
	  --chains $(SCAN_CHAIN_FILE) --work $(CHECK_DIR)/scan_shift

# XCHECK_REGISTERS: expressions for flops that must be known after reset as well
XCHECK_REGISTERS ?= u_regs.stash_peak u_regs.stash_full u_regs.link_lost
check-x: $(PNR_DIR)/$(CHECKED).v $(PNR_DIR)/$(CHECKED)_fast.sdf
	SIM="$(SIM)" $(PYTHON_EXE) scripts/xcheck.py $< --sdf $(PNR_DIR)/$(CHECKED)_fast.sdf --work $(CHECK_DIR)/xcheck \
	  $(addprefix --registers ,$(XCHECK_REGISTERS))

backend-checks: check-layers check-outline check-slvt check-clocks check-scan check-x

# Each check must fail on its own bad inputs in tests/cases.
# $(call must_fail,NAME,COMMAND,VERDICT)
define must_fail
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(CHECK_DIR)/case_$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -q "$(3)" $(CHECK_DIR)/case_$(1).log || \
	  { echo "$(1): the check stopped without a verdict"; tail -20 $(CHECK_DIR)/case_$(1).log; exit 1; }; \
	echo "$(1): failed as expected"; grep -h "$(3)" $(CHECK_DIR)/case_$(1).log
endef

backend-check-cases: $(PNR_DIR)/$(CHECKED).odb $(PNR_DIR)/$(CHECKED).spef $(PNR_DIR)/route.odb
	$(call must_fail,layer_check_above_m7,$(PYTHON_EXE) scripts/layer_check.py tests/cases/layer_check_above_m7.gds.txt \
	  --tech $(LAYER_TECH) --kit-tech $(KIT_LAYER_TECH),LAYER CHECK FAIL)
	$(call must_fail,layer_check_strap_offset,$(PYTHON_EXE) scripts/layer_check.py tests/cases/layer_check_strap_offset.gds.txt \
	  --tech $(LAYER_TECH) --kit-tech $(KIT_LAYER_TECH),LAYER CHECK FAIL)
	$(call must_fail,outline_check_shapes_past_edge,$(PYTHON_EXE) scripts/outline_check.py \
	  tests/cases/outline_check_shapes_past_edge.gds.txt --tech $(LAYER_TECH),OUTLINE CHECK FAIL)
	$(call must_fail,slvt_share_over,$(PYTHON_EXE) scripts/slvt_share.py tests/cases/slvt_share_over.v,SLVT SHARE FAIL)
	$(call must_fail,clock_report_slew_limit,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  clock-report-case CHECK_MODES=func CHECK_CORNERS=slow,CLOCK REPORT FAIL)
	$(call must_fail,scan_shift_broken_chain,SIM="$(SIM)" $(PYTHON_EXE) scripts/scan_shift.py tests/cases/scan_shift_broken_chain.v \
	  --work $(CHECK_DIR)/case_scan_broken,SCAN SHIFT FAIL)
	$(call must_fail,scan_shift_scan_enable_low,SIM="$(SIM)" $(PYTHON_EXE) scripts/scan_shift.py tests/cases/scan_shift_scan_enable_low.v \
	  --work $(CHECK_DIR)/case_scan_enable,SCAN SHIFT FAIL)
	$(call must_fail,scan_shift_spare_off_chain,SIM="$(SIM)" $(PYTHON_EXE) scripts/scan_shift.py tests/cases/scan_shift_spare_off_chain.v \
	  --chains tests/cases/scan_shift_spare_off_chain.txt --work $(CHECK_DIR)/case_scan_spare,SCAN SHIFT FAIL)
	$(call must_fail,route_notch_wire,$(PNR) tests/cases/route_notch_wire.tcl,FLOW ERROR: .* in the notch)
	$(call must_fail,xcheck_unreset_ready,SIM="$(SIM)" $(PYTHON_EXE) scripts/xcheck.py tests/cases/xcheck_unreset_ready.v \
	  --work $(CHECK_DIR)/case_xcheck,XCHECK FAIL)
	$(call must_fail,xcheck_unreset_register,SIM="$(SIM)" $(PYTHON_EXE) scripts/xcheck.py tests/cases/xcheck_unreset_register.v \
	  --registers 'u_regs\.stash_peak' --work $(CHECK_DIR)/case_xcheck_register,register .* is unknown after reset)

# The clock report on the final layout, under constraints that limit the clock-path slew
.PHONY: clock-report-case
clock-report-case:
	$(call clock_report,tests/cases/clock_report_slew_limit.sdc)

# POWER FEED POINTS
# The list is committed under signoff/ for the IR analysis. Write it again after any change of
# the outline or the power grid.
feed-points: $(PNR_DIR)/$(CHECKED).def
	$(PYTHON_EXE) scripts/feed_points.py $< --out signoff/$(DESIGN_NAME)_feed_points.toml
