# RELEASE 2.2 METAL ECO
# Release 2.1's RTL, bench and flow stay as they are, so that make rebuilds its routed database. The
# patches under eco/ go onto a copy under build/eco, which is synthesized with the release's settings
# to learn the logic. The ECO stage maps that logic by hand onto the spare cells of the rebuilt
# database, in metal alone.
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_DIR         = build/eco
ECO_SOURCE      = $(ECO_DIR)/src
ECO_DESIGN      = $(ECO_DIR)/design.json
ECO_FILE_LIST   = $(ECO_SOURCE)/rtl/files.f
ECO_STEM        = metal_eco
ECO_VIEWS_DIR   = build/views_eco
BENCH_FILES     = $(wildcard tb/*.sv)
export ECO_NETLIST         = $(ECO_DIR)/synth/$(DESIGN_NAME).v
export ECO_START_ODB       = $(PNR_DIR)/final.odb
export START_SCAN_CHAIN_FILE = $(PNR_DIR)/scan_chains.txt
export ECO_SCAN_CHAIN_FILE = $(PNR_DIR)/$(ECO_STEM)_scan_chains.txt
export ECO_SPARE_FILE      = $(PNR_DIR)/$(ECO_STEM)_spares.txt
export ECO_PACKAGE         = $(ECO_SOURCE)/rtl/fss_pkg.sv

# A spare serves a fix within this distance of the logic that it joins (plan, section Using a spare
# in a metal fix).
export ECO_SPARE_REACH = 50

# PATCHED COPY
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(RTL_FILE_LIST) $(RTL_FILES) $(BENCH_FILES) scripts/relocate_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	sed 's|^|$(ECO_SOURCE)/|' $(RTL_FILE_LIST) > $(ECO_FILE_LIST)
	$(PYTHON_EXE) scripts/relocate_design.py design.json $(ECO_SOURCE) > $@

$(ECO_NETLIST): $(ECO_DESIGN) $(wildcard constraints/*.sdc) tools/synth.tcl $(TECH_LEF)
	$(call SYNTHESIZE,$(ECO_FILE_LIST),$(@D))

.PHONY: eco-source eco-synth metal-eco
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)

# ECO STAGE
ECO_FILES = $(addprefix $(PNR_DIR)/$(ECO_STEM),.odb .def .v .spef _slow.sdf _fast.sdf _scan_chains.txt _spares.txt)
$(ECO_FILES) &: $(ECO_START_ODB) $(ECO_NETLIST) $(START_SCAN_CHAIN_FILE) flow/$(ECO_STEM).tcl $(BACKEND_TCL)
	$(call backend_stage,$(ECO_STEM))

metal-eco: $(PNR_DIR)/$(ECO_STEM).gds

# BENCH OF THE PATCHED COPY
# The patched bench on the patched RTL, with coverage and mutants, and the RTL assertions in every
# bench run
.PHONY: eco-bench eco-assertions
eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_bench

eco-assertions: $(ECO_DESIGN)
	SIM="$(SIM)" $(PYTHON_EXE) scripts/check_assertions.py --design $(ECO_DESIGN) $(addprefix --assertion ,$(ASSERTIONS)) \
	  --work build/assertions/eco

# VIEWS AND SIGN-OFF OF THE ECO
# The views, the own checks and the hand-off SDC follow the ECO's layout. Its abstract must stay
# release 2.1's, which the sign-off's rebuilt check compares byte for byte.
ECO_SIGNOFF_REPORT = build/signoff/$(DESIGN_NAME)_eco/report.json
ECO_MAKE = $(MAKE) --no-print-directory CHECKED=$(ECO_STEM) VIEWS_DIR=$(ECO_VIEWS_DIR) \
             COMMITTED_VIEWS_DIR=views SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)

.PHONY: eco-views eco-copy-views signoff-eco
eco-views: $(PNR_DIR)/$(ECO_STEM).gds
	$(ECO_MAKE) views check-abstract check-handoff-sdc

eco-copy-views: $(PNR_DIR)/$(ECO_STEM).gds
	$(ECO_MAKE) copy-views

signoff-eco: eco-assertions eco-checks eco-views
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_CORES)
	$(ECO_MAKE) check-handoff-sdc
