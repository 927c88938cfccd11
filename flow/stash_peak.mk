# RELEASE 1.2 ECO
# The frozen RTL and bench stay as they are. The patch is applied to a copy under build/, which is
# synthesized with the release's settings for the ECO's sign-off, and the ECO stage adds the
# change to the routed database of release 1.1.
ECO_PATCH        = eco/stash_peak.patch
ECO_DIR          = build/eco
ECO_SOURCE       = $(ECO_DIR)/src
ECO_DESIGN       = $(ECO_DIR)/design.json
ECO_FILE_LIST    = $(ECO_SOURCE)/rtl/files.f
export ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN_NAME).v
export START_SCAN_CHAIN_FILE = $(PNR_DIR)/scan_chains.txt
export ECO_SCAN_CHAIN_FILE = $(PNR_DIR)/stash_peak_scan_chains.txt
ECO_STEM         = stash_peak
ECO_VIEWS_DIR    = build/views_eco
BENCH_FILES      = $(wildcard tb/*.sv)

# PATCHED COPY
$(ECO_DESIGN): $(ECO_PATCH) design.json $(RTL_FILE_LIST) $(RTL_FILES) $(BENCH_FILES) scripts/relocate_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed 's|^|$(ECO_SOURCE)/|' $(RTL_FILE_LIST) > $(ECO_FILE_LIST)
	$(PYTHON_EXE) scripts/relocate_design.py design.json $(ECO_SOURCE) > $@

$(ECO_NETLIST): $(ECO_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl $(TECH_LEF)
	$(call SYNTHESIZE,$(ECO_FILE_LIST),$(@D))

# ECO STAGE
ECO_FILES = $(addprefix $(PNR_DIR)/$(ECO_STEM),.odb .def .v .spef _slow.sdf _fast.sdf _scan_chains.txt)
$(ECO_FILES) &: $(PNR_DIR)/final.odb $(ECO_NETLIST) $(START_SCAN_CHAIN_FILE) flow/stash_peak.tcl $(BACKEND_TCL)
	$(call backend_stage,stash_peak)

.PHONY: eco-source eco-synth stash-peak eco-checks eco-views eco-copy-views eco-bench eco-mutants eco-mutant-cases eco-picture \
        signoff-eco
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
stash-peak: $(PNR_DIR)/$(ECO_STEM).gds

# OWN CHECKS AND VIEWS OF THE ECO LAYOUT
ECO_MAKE = $(MAKE) --no-print-directory CHECKED=$(ECO_STEM) SCAN_CHAIN_FILE=$(ECO_SCAN_CHAIN_FILE) \
             VIEWS_DIR=$(ECO_VIEWS_DIR) SIGNOFF_REPORT=build/signoff/$(DESIGN_NAME)_eco/report.json \
             XCHECK_REGISTERS=u_regs.stash_peak CHECK_DIR=$(PNR_DIR)/checks_eco \
             COMMITTED_VIEWS_DIR=views

# The floorplan check reads the ECO's DEF and chain list: settings, macros, pins and the chains
# traced from scan_in to scan_out. It runs in the layout tool, which reads a routed wire's shapes.
eco-checks: stash-peak
	$(ECO_MAKE) backend-checks
	PLACED_DEF=$(PNR_DIR)/$(ECO_STEM).def SCAN_CHAIN_FILE=$(ECO_SCAN_CHAIN_FILE) $(PNR) scripts/check_floorplan.tcl

eco-views: stash-peak
	$(ECO_MAKE) views check-abstract check-handoff-sdc

# make eco-copy-views commits the ECO layout's abstract and models under views/
eco-copy-views: stash-peak
	$(ECO_MAKE) copy-views

# SIGN-OFF OF THE ECO
signoff-eco: eco-mutants eco-mutant-cases eco-checks eco-views
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_CORES)
	$(ECO_MAKE) check-handoff-sdc

# BENCH OF THE PATCHED COPY
# The patched bench on the patched RTL, with coverage and mutants over every module, for CI.
eco-bench: $(ECO_DESIGN) eco-mutants eco-mutant-cases
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/eco_bench

# HAND MUTANTS OF THE NEW LOGIC
# Each mutant must fail one of the bench runs that its header names, but for the listed survivor.
eco-mutants: $(ECO_DESIGN)
	SIM="$(SIM)" $(PYTHON_EXE) scripts/eco_mutants.py eco/mutants --work build/eco/mutants --jobs 4

# A mutant with no effect, not listed as a survivor, must fail the check.
eco-mutant-cases: $(ECO_DESIGN)
	$(call must_fail,eco_mutant_no_effect,SIM="$(SIM)" $(PYTHON_EXE) scripts/eco_mutants.py \
	  tests/cases/eco_mutant_no_effect.patch --work build/eco/mutant_case,ECO MUTANTS FAIL)

# PICTURE
# The new cells in red, 6 um round them, over the M2 and M3 wiring
eco-picture: $(PNR_DIR)/$(ECO_STEM).def
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/eco_picture.py $(TECH_DIR)/asap7_7m.lyt $< 'u_eco_peak_|stash_peak' 6 \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_eco_cells.png
