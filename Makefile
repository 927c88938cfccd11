export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

include tools/tools.mk
include flow/settings.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all ci tech floorplan place ci-flow equivalence equivalence-release-rtl equivalence-vr10 early check-floorplan-routed check-assertions check-assertions-case signoff check-floorplan check-floorplan-cases \
        bench pictures spare-picture clean-pnr FORCE

all: place

# TECHNOLOGY
TECH_DIR = build/tech
export TECH_LEF   = $(TECH_DIR)/asap7_7m_tech.lef
export TRACKS_TCL = $(TECH_DIR)/make_tracks.tcl
export RC_TCL     = $(TECH_DIR)/setRC.tcl
export TECH_LYT   = $(TECH_DIR)/asap7_7m.lyt
TECH_FILES = $(TECH_LEF) $(TRACKS_TCL) $(RC_TCL) $(TECH_LYT)

$(TECH_FILES) &: tech/derive_tech.py tech/list_tech.tcl
	$(PYTHON_EXE) tech/derive_tech.py $(TECH_DIR)

tech: $(TECH_FILES)

# LAYOUT STAGES
# A stage runs again only when the content of its inputs changes: its key holds the hashes of its
# script, its input database and files, and the values of its own settings, and is rewritten only
# when that text changes. Each stage saves a database that the next one starts from.
export PNR_DIR = build/pnr
export NETLIST ?= $(SYNTH_NETLIST)
export SCAN_CHAIN_FILE = $(PNR_DIR)/scan_chains.txt
export PLACED_DEF = $(PNR_DIR)/$(DESIGN_NAME)_placed.def
export PLACED_NETLIST = $(PNR_DIR)/$(DESIGN_NAME)_placed.v

# $(call settings_of,WORD): the settings under the section whose title starts with WORD
settings_of = $(shell awk '/^# $(1)([ ,]|$$)/ {take = 1; next} /^# / {take = 0} take && /^export/ {print $$2}' flow/settings.mk)
COMMON_SETTINGS = $(call settings_of,DESIGN)
STAGE_FILES = flow/util.tcl $(TECH_FILES) $(wildcard constraints/*.sdc)

# $(call stage,NAME,INPUTS,SECTION WORDS)
define stage
$(PNR_DIR)/$(1).key: $(2) flow/$(1).tcl $(STAGE_FILES) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); \
	   $$(foreach name,$(COMMON_SETTINGS) $(foreach section,$(3),$(call settings_of,$(section))),echo '$$(name)=$$($$(name))';) \
	 } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).key
	@echo "Stage $(1)"
	@$(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^[A-Z][A-Za-z0-9 ]*: ' $(PNR_DIR)/$(1).log || true
endef

$(eval $(call stage,1_floorplan,$(NETLIST),FLOORPLAN PINS))
$(eval $(call stage,2_taps,$(PNR_DIR)/1_floorplan.odb,TAPS))
$(eval $(call stage,3_pdn,$(PNR_DIR)/2_taps.odb,POWER))
$(eval $(call stage,4_scan_swap,$(PNR_DIR)/3_pdn.odb,SCAN))
$(eval $(call stage,5_global_place,$(PNR_DIR)/4_scan_swap.odb,PLACEMENT))
$(eval $(call stage,6_scan_stitch,$(PNR_DIR)/5_global_place.odb,SCAN))
$(eval $(call stage,7_spare_cells,$(PNR_DIR)/6_scan_stitch.odb,SPARE))
$(eval $(call stage,8_detail_place,$(PNR_DIR)/7_spare_cells.odb,PLACEMENT SPARE))

# A DEF of any stage, for pictures and other tools
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb flow/export_def.tcl
	STAGE=$* $(PNR) flow/export_def.tcl > $(PNR_DIR)/$*_def.log 2>&1 || { tail -20 $(PNR_DIR)/$*_def.log; exit 1; }

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/6_scan_stitch.odb ;
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/8_detail_place.odb ;

floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/8_detail_place.odb
ci-flow: place check-floorplan

clean-pnr:
	rm -rf $(PNR_DIR)

# CLOCK TREE, ROUTING AND FINISHING
include flow/backend.mk
include flow/views.mk
include flow/power.mk

# CHECKS
# The floorplan check reads the layout's database, the only file that keeps dont_touch, and so runs
# in the layout tool. OpenROAD runs it on PLACED_DEF, where the dont_touch items fail.
FLOORPLAN_CHECK = STARTING_NETLIST=$(NETLIST) $(PNR) scripts/check_floorplan.tcl
FLOORPLAN_CHECK_DEF = STARTING_NETLIST=$(NETLIST) openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/8_detail_place.odb $(SCAN_CHAIN_FILE) $(NETLIST)
	FLOORPLAN_ODB=$< $(FLOORPLAN_CHECK)

# The same check on the routed layout, whose signal wires it reads segment by segment
check-floorplan-routed: $(PNR_DIR)/$(CHECKED).odb $(SCAN_CHAIN_FILE) $(NETLIST)
	FLOORPLAN_ODB=$< $(FLOORPLAN_CHECK)

# Each case edits the placed design in memory before the check, which must then fail on the item
# that the case names in its first line. A case with a "# message:" line must fail with that text,
# where one item has several tests. A case reads the placed DEF in OpenROAD, or the placed database
# in the layout tool where it has an "# input: odb" line.
check-floorplan-cases: $(PNR_DIR)/8_detail_place.odb $(PLACED_DEF) $(SCAN_CHAIN_FILE) $(NETLIST)
	@for case in tests/cases/floorplan_*.tcl; do \
	  log=$(PNR_DIR)/$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  message=$$(sed -n 's/^# message: //p' $$case); \
	  if grep -q '^# input: odb' $$case; then \
	    FLOORPLAN_ODB=$(PNR_DIR)/8_detail_place.odb FLOORPLAN_CASE=$$case $(FLOORPLAN_CHECK) > $$log 2>&1; \
	  else \
	    FLOORPLAN_CASE=$$case $(FLOORPLAN_CHECK_DEF) > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ]; then \
	    echo "$$case: the floorplan check passed a bad design"; exit 1; \
	  fi; \
	  if ! grep -q "FLOORPLAN CHECK FAIL" $$log || ! grep "FAIL $$expect:" $$log | grep -qF -- "$$message"; then \
	    echo "$$case: the check did not fail on $$expect $$message"; tail -20 $$log; exit 1; \
	  fi; \
	  echo "$$case: failed as expected"; grep "FAIL $$expect:" $$log | grep -F -- "$$message" | head -3; \
	done

# RTL ASSERTIONS
# The simulator runs each of the bench's runs on the RTL with its assertions, in four states. The
# copy of lookup_ready must equal the port register in every cycle. A gated macro clocks only when
# enabled, and each register that takes a macro's word takes it only in the cycle after that macro
# was enabled for a read.
ASSERTIONS = ready_copy_equal ram_clock_on_access table_read_bank_enabled table_read_bank_word \
             replay_beat_after_read replay_check_after_read queue_record_after_read scrub_row_from_zero \
             scrub_row_by_one
ASSERTION_CHECK = SIM="$(SIM)" $(PYTHON_EXE) scripts/check_assertions.py --design design.json \
                    $(addprefix --assertion ,$(ASSERTIONS))

check-assertions:
	$(ASSERTION_CHECK) --work build/assertions/rtl

# A copy with another next state must fail the check, and so must each edit below on the
# assertions that it names: a table read select register that names the next bank, a read
# multiplexer that picks the neighbour bank, a macro clock gate held open (power alone, the bench
# passes), and replay and queue reads taken after a write.
check-assertions-case:
	$(call must_fail,assertions_copy_differs,$(ASSERTION_CHECK) --work build/assertions/case \
	  --case fss_lookup.sv tests/cases/assertions_copy_differs.sed,ASSERTIONS FAIL)
	$(call must_fail,assertions_table_other_bank,$(ASSERTION_CHECK) --work build/assertions/table_other_bank \
	  --case fss_table.sv tests/cases/assertions_table_other_bank.sed,FIRED: .*table_read_bank_enabled.*table_read_bank_word)
	$(call must_fail,assertions_table_mux_other_bank,$(ASSERTION_CHECK) --work build/assertions/table_mux_other_bank \
	  --case fss_table.sv tests/cases/assertions_table_mux_other_bank.sed,FIRED: table_read_bank_word$$)
	$(call must_fail,assertions_gate_always_on,$(ASSERTION_CHECK) --work build/assertions/gate_always_on \
	  --case fss_sram_256x64.sv tests/cases/assertions_gate_always_on.sed,FIRED: ram_clock_on_access$$)
	$(call must_fail,assertions_replay_after_push,$(ASSERTION_CHECK) --work build/assertions/replay_after_push \
	  --case fss_framer.sv tests/cases/assertions_replay_after_push.sed,FIRED: .*replay_beat_after_read.*replay_check_after_read)
	$(call must_fail,assertions_queue_after_store,$(ASSERTION_CHECK) --work build/assertions/queue_after_store \
	  --case fss_merge.sv tests/cases/assertions_queue_after_store.sed,FIRED: .*queue_record_after_read)
	$(call must_fail,assertions_scrub_row_reset,$(ASSERTION_CHECK) --work build/assertions/scrub_row_reset \
	  --case fss_update.sv tests/cases/assertions_scrub_row_reset.sed,FIRED: .*scrub_row_from_zero)
	$(call must_fail,assertions_scrub_row_step,$(ASSERTION_CHECK) --work build/assertions/scrub_row_step \
	  --case fss_update.sv tests/cases/assertions_scrub_row_step.sed,FIRED: .*scrub_row_by_one)

# RELEASE DEFINE
# The bench reads the release that REVISION must give from EXPECTED_REVISION in the design
# description's bench entry. A copy that names another release must fail the register run on its
# REVISION reads, and a copy without the define must not build.
RELEASE_CASE_DIR = build/bench_release_cases
RELEASE_CASE_DESIGN = $(PYTHON_EXE) -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  design["bench"]["plusargs"] = ["+test=regs"]; \
  defines = design["bench"]["defines"]; \
  defines.pop("EXPECTED_REVISION") if sys.argv[3] == "" else defines.update(EXPECTED_REVISION=sys.argv[3]); \
  json.dump(design, open(sys.argv[2], "w"), indent=2)'

.PHONY: bench-release-cases
bench-release-cases:
	@mkdir -p $(RELEASE_CASE_DIR)
	@$(RELEASE_CASE_DESIGN) design.json $(RELEASE_CASE_DIR)/wrong.json "16'h0202"
	$(call must_fail,bench_release_0202,$(ASSERTION_CHECK) --design $(RELEASE_CASE_DIR)/wrong.json \
	  --work $(RELEASE_CASE_DIR)/wrong,ASSERTIONS FAIL)
	@grep -h "REVISION .*expected 0x00000202" $(RELEASE_CASE_DIR)/wrong/run_0.log | head -1
	@$(RELEASE_CASE_DESIGN) design.json $(RELEASE_CASE_DIR)/missing.json ""
	$(call must_fail,bench_release_missing,$(ASSERTION_CHECK) --design $(RELEASE_CASE_DIR)/missing.json \
	  --work $(RELEASE_CASE_DIR)/missing,ASSERTIONS FAIL)
	@grep -h "EXPECTED_REVISION\|error:" $(RELEASE_CASE_DIR)/missing/run_0.log | head -2

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out build/signoff/early

bench:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

-include model/model.mk
-include tests/tests.mk
-include formal/formal.mk

# EQUIVALENCE
equivalence: $(PLACED_NETLIST)
	$(call PROVE_EQUIVALENT,$(PLACED_NETLIST),build/equivalence/placed)

# Release 2.0's netlist against the RTL of release 1.2 with STASH_PEAK folded in, both from the
# repository's history. The copy key_open of lookup_ready has no partner in release 1.2, and the two
# agree only once a reset has set both, so this proof starts from a reset of both clock domains.
RELEASE_RTL_COMMIT = 478b4f1
RELEASE_NETLIST_COMMIT = 3d358b6
RELEASE_PROOF_DIR = build/equivalence_release_rtl
RELEASE_PROOF_CASE =

# $(call RTL_FROM_HISTORY,COMMIT,FOLDER) writes FOLDER/rtl and its file list FOLDER/files.f
define RTL_FROM_HISTORY
rm -rf $(2)
mkdir -p $(2)
git archive $(1) rtl | tar -x -C $(2)
sed 's|^rtl/|$(2)/rtl/|' $(2)/rtl/files.f > $(2)/files.f
endef

$(RELEASE_PROOF_DIR)/reference/files.f:
	$(call RTL_FROM_HISTORY,$(RELEASE_RTL_COMMIT),$(RELEASE_PROOF_DIR)/reference)

$(RELEASE_PROOF_DIR)/design/files.f: $(RELEASE_PROOF_CASE)
	$(call RTL_FROM_HISTORY,$(RELEASE_NETLIST_COMMIT),$(RELEASE_PROOF_DIR)/design)
	$(if $(RELEASE_PROOF_CASE),sed -i -f $(RELEASE_PROOF_CASE) $(RELEASE_PROOF_DIR)/design/rtl/fss_lookup.sv)

$(RELEASE_PROOF_DIR)/synth/redbud_fss.v: $(RELEASE_PROOF_DIR)/design/files.f $(wildcard constraints/*.sdc) \
                                         tools/synth.tcl $(TECH_LEF)
	$(call SYNTHESIZE,$(RELEASE_PROOF_DIR)/design/files.f,$(RELEASE_PROOF_DIR)/synth)

equivalence-release-rtl: $(RELEASE_PROOF_DIR)/synth/redbud_fss.v $(RELEASE_PROOF_DIR)/reference/files.f
	$(call PROVE_EQUIVALENT,$<,$(RELEASE_PROOF_DIR)/proof,$(word 2,$^),$(RELEASE_PROOF_DIR)/synth/stages,$(RESET_PROOF_KEYS))

# A copy with another reset value must fail the proof.
.PHONY: equivalence-release-rtl-case
equivalence-release-rtl-case:
	$(call must_fail,equivalence_key_open_reset,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  equivalence-release-rtl RELEASE_PROOF_DIR=build/equivalence_release_rtl_case \
	  RELEASE_PROOF_CASE=tests/cases/equivalence_key_open_reset.sed,Verdict: NOT-EQUIVALENT)

# Release 3.0's RTL against release 2.3's, the RTL of commit 38c2237. The two must differ in
# REVISION and the macros' clock gates alone, so the copy that is synthesized is set back to 0x0203.
# Release 3.1 changes the function, so this proof runs at release 3.0's commits (5defa00 to 794ba34)
# and is left out of CI.
# The proof starts from a reset of both clock domains, as the sticky bits and key_open are defined
# only after one, and reads each macro's clock gate as an enable of its clock pin.
RELEASE_2_3_COMMIT   = 38c2237
RELEASE_2_3_DIR      = build/equivalence_release_2_3
RELEASE_2_3_REVISION = tests/cases/equivalence_revision_0203.sed
RELEASE_2_3_CASE     =
MACRO_CLOCK_GATE      = ICGx1_ASAP7_75t_L
MACRO_GATE_MODEL_CELL = OA21x2_ASAP7_75t_L

$(RELEASE_2_3_DIR)/reference/files.f:
	$(call RTL_FROM_HISTORY,$(RELEASE_2_3_COMMIT),$(RELEASE_2_3_DIR)/reference)

$(RELEASE_2_3_DIR)/design/files.f: $(RELEASE_2_3_REVISION) $(RELEASE_2_3_CASE) $(RTL_FILE_LIST) $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sed -i -f $(RELEASE_2_3_REVISION) $(@D)/rtl/fss_pkg.sv
	! cmp -s rtl/fss_pkg.sv $(@D)/rtl/fss_pkg.sv || { echo "$(RELEASE_2_3_REVISION) leaves fss_pkg.sv unchanged"; exit 1; }
	$(if $(RELEASE_2_3_CASE),sed -i -f $(RELEASE_2_3_CASE) $(@D)/rtl/fss_table.sv)
	$(if $(RELEASE_2_3_CASE),! cmp -s rtl/fss_table.sv $(@D)/rtl/fss_table.sv || { echo "$(RELEASE_2_3_CASE) leaves fss_table.sv unchanged"; exit 1; })
	sed 's|^rtl/|$(@D)/rtl/|' $(RTL_FILE_LIST) > $@

$(RELEASE_2_3_DIR)/synth/redbud_fss.v: $(RELEASE_2_3_DIR)/design/files.f $(wildcard constraints/*.sdc) tools/synth.tcl $(TECH_LEF)
	$(call SYNTHESIZE,$<,$(RELEASE_2_3_DIR)/synth)

# The checker compares a macro at its pins, and release 2.3's macros take the clock itself. In the
# copy that is proven, each macro's gate is taken out, the macro takes the gate's clock, and its chip
# enable is ANDed with the gate's enable (or its test enable), so that an edge that the gate stops is
# an edge on which the macro is not enabled.
$(RELEASE_2_3_DIR)/model/redbud_fss.v: $(RELEASE_2_3_DIR)/synth/redbud_fss.v scripts/model_gated_macros.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/model_gated_macros.py $< $@ --macro $(MACRO_MASTER) --gate $(MACRO_CLOCK_GATE) \
	  --enable-cell $(MACRO_GATE_MODEL_CELL) --expect 20

.PHONY: equivalence-release-2.3 equivalence-release-2.3-case
equivalence-release-2.3: $(RELEASE_2_3_DIR)/model/redbud_fss.v $(RELEASE_2_3_DIR)/reference/files.f
	$(call PROVE_EQUIVALENT,$<,$(RELEASE_2_3_DIR)/proof,$(word 2,$^),$(RELEASE_2_3_DIR)/synth/stages,$(RESET_PROOF_KEYS))

# A copy in which each table macro is clocked by its neighbour bank's enable must fail the proof,
# and the model must refuse a netlist with a macro that is behind no gate.
equivalence-release-2.3-case:
	$(call must_fail,equivalence_gate_swapped,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  equivalence-release-2.3 RELEASE_2_3_DIR=build/equivalence_release_2_3_case \
	  RELEASE_2_3_CASE=tests/cases/equivalence_gate_swapped.sed,Verdict: NOT-EQUIVALENT)
	sed -f tests/cases/model_macro_ungated.sed build/equivalence_release_2_3_case/synth/redbud_fss.v \
	  > build/equivalence_release_2_3_case/ungated.v
	$(call must_fail,model_macro_ungated,$(PYTHON_EXE) scripts/model_gated_macros.py \
	  build/equivalence_release_2_3_case/ungated.v build/equivalence_release_2_3_case/ungated_model.v \
	  --macro $(MACRO_MASTER) --gate $(MACRO_CLOCK_GATE) --enable-cell $(MACRO_GATE_MODEL_CELL) --expect 20,MACRO GATE MODEL FAIL)

# Mutant 7 of fss_merge.sv (review row VR-10) counts ignored frames for rx_seen. Its netlist is
# proved against the RTL as it stands, from a reset of both clock domains.
VR10_PROOF_DIR = build/equivalence_vr10
VR10_MUTANT = tests/cases/bench_mutant_vr10.sed

# A sed that matches nothing would prove the RTL against itself, so the copy must differ.
$(VR10_PROOF_DIR)/design/files.f: $(VR10_MUTANT) $(RTL_FILE_LIST) $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sed -i -f $(VR10_MUTANT) $(@D)/rtl/fss_merge.sv
	! cmp -s rtl/fss_merge.sv $(@D)/rtl/fss_merge.sv || { echo "$(VR10_MUTANT) leaves fss_merge.sv unchanged"; exit 1; }
	sed 's|^rtl/|$(@D)/rtl/|' $(RTL_FILE_LIST) > $@

$(VR10_PROOF_DIR)/synth/redbud_fss.v: $(VR10_PROOF_DIR)/design/files.f $(wildcard constraints/*.sdc) \
                                      tools/synth.tcl $(TECH_LEF)
	$(call SYNTHESIZE,$<,$(VR10_PROOF_DIR)/synth)

equivalence-vr10: $(VR10_PROOF_DIR)/synth/redbud_fss.v
	$(call PROVE_EQUIVALENT,$<,$(VR10_PROOF_DIR)/proof,$(RTL_FILE_LIST),$(VR10_PROOF_DIR)/synth/stages,$(RESET_PROOF_KEYS))

# A mutant that never sets rx_seen must fail the proof. Its log stays in its own folder.
.PHONY: equivalence-vr10-case
equivalence-vr10-case: CHECK_DIR = build/equivalence_vr10_case
equivalence-vr10-case:
	$(call must_fail,equivalence_vr10_no_frame,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  equivalence-vr10 VR10_PROOF_DIR=build/equivalence_vr10_case \
	  VR10_MUTANT=tests/cases/equivalence_vr10_no_frame.sed,Verdict: NOT-EQUIVALENT)

# TIMING PROFILE
# Setup slack of every clk_core endpoint at SS, counted within 25, 50 and 100 ps and worst by unit,
# on a layout and the sign-off's extraction of it, for the run records.
PROFILE_ODB  ?= $(PNR_DIR)/$(CHECKED).odb
PROFILE_SPEF ?= $(ECO_SPEF_SLOW)
PROFILE_SPEF_FAST ?= $(ECO_SPEF_FAST)

.PHONY: timing-profile
timing-profile:
	PROFILE_ODB=$(PROFILE_ODB) PROFILE_SPEF=$(PROFILE_SPEF) PROFILE_SPEF_FAST=$(PROFILE_SPEF_FAST) $(PNR) scripts/timing_profile.tcl > $(CHECK_DIR)/timing_profile.log 2>&1 || \
	  { tail -20 $(CHECK_DIR)/timing_profile.log; exit 1; }
	@grep -h "^Timing profile" $(CHECK_DIR)/timing_profile.log

# HOLD BUFFERS
# Hold buffers of a layout by the paths they delay, for the run records
HOLD_BUFFERS_ODB ?= $(PNR_DIR)/$(CHECKED).odb
HOLD_BUFFERS_REPORT ?= $(CHECK_DIR)/hold_buffers.txt

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(CHECK_DIR) $(dir $(HOLD_BUFFERS_REPORT))
	HOLD_BUFFERS_ODB=$(HOLD_BUFFERS_ODB) HOLD_BUFFERS_REPORT=$(HOLD_BUFFERS_REPORT) $(PNR) scripts/hold_buffers.tcl \
	  > $(CHECK_DIR)/hold_buffers.log 2>&1 || { tail -20 $(CHECK_DIR)/hold_buffers.log; exit 1; }
	@grep -h "^Hold buffer" $(CHECK_DIR)/hold_buffers.log

# PICTURES
PICTURE_DIR = build/pictures

pictures: $(PLACED_DEF) $(PNR_DIR)/final.def
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py $(TECH_DIR)/asap7_7m.lyt $(PLACED_DEF) $(MACRO_MASTER) \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_placed.png
	$(PYTHON_EXE) scripts/layout_picture.py $(TECH_DIR)/asap7_7m.lyt $(PNR_DIR)/final.def $(MACRO_MASTER) \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_routed.png

# The spare cells in red and the revision pairs in green over the routed layout's placement
spare-picture: $(PNR_DIR)/$(CHECKED).def
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py $(TECH_DIR)/asap7_7m.lyt $< $(MACRO_MASTER) \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_spares.png '^spare_' '$(REVISION_CELL_REGEX)'

# CONTINUOUS INTEGRATION
ci: bench check-assertions check-assertions-case bench-release-cases bench-release-3.0-cases bench-ci-cases \
    formal formal-cases \
    ci-flow equivalence early check-floorplan-cases enable-registers enable-registers-case

# SIGN-OFF
# The whole sign-off of the layout built here, after the project's own checks on it and on its
# hand-off views.
SIGNOFF_CORES ?= 8

signoff: check-assertions formal gds backend-checks check-floorplan-routed views check-abstract check-handoff-sdc
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_CORES)
	$(HANDOFF_CHECK) $(HANDOFF_PAIRS) --report $(SIGNOFF_REPORT) --def $(VIEWS_SOURCE).def
