# RELEASE 2.2 CHECKS
# The project's own checks on the ECO's layout, with its chain list, spare list and package. Each
# target depends on the files that the ECO stage writes, so that a check never starts the stage.
ECO_CHECK_DIR = $(PNR_DIR)/checks_eco
ECO_ODB       = $(PNR_DIR)/$(ECO_STEM).odb
ECO_LAYOUT    = $(addprefix $(PNR_DIR)/$(ECO_STEM),.odb .def .v .spef _fast.sdf .gds)
ECO_CASES     = $(wildcard tests/cases/eco_floorplan_*.tcl)

.PHONY: eco-checks eco-floorplan eco-floorplan-cases eco-check-cases eco-picture

$(ECO_PACKAGE): $(ECO_DESIGN) ;

# The spare flops that the fix uses as registers must be known after reset, beside STASH_PEAK. The
# backend checks expand the list once more, so each name's end anchor goes to them as $$.
eco_registers = u_regs.stash_peak $(shell awk -F'\t' '$$2 ~ /^SDF/ && $$3 ~ / register$$/ {print "^" $$1 "$$$$"}' $(ECO_SPARE_FILE))

# The clock reports go to the ECO's folder, beside the release's own in $(PNR_DIR).
eco-checks: $(ECO_LAYOUT) $(ECO_SCAN_CHAIN_FILE) $(ECO_SPARE_FILE) eco-floorplan
	CLOCK_REPORT_DIR=$(ECO_CHECK_DIR) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) backend-checks CHECKED=$(ECO_STEM) \
	  SCAN_CHAIN_FILE=$(ECO_SCAN_CHAIN_FILE) CHECK_DIR=$(ECO_CHECK_DIR) XCHECK_REGISTERS='$(eco_registers)'

# FLOORPLAN CHECK
# The revision bits must read the patched package's REVISION, and the used spares are judged
# apart from the unused ones.
ECO_FLOORPLAN_CHECK = SCAN_CHAIN_FILE=$(ECO_SCAN_CHAIN_FILE) SPARE_USED_FILE=$(ECO_SPARE_FILE) \
                      REVISION_PACKAGE=$(ECO_PACKAGE) FLOORPLAN_ODB=$(ECO_ODB) $(FLOORPLAN_CHECK)

eco-floorplan: $(ECO_ODB) $(ECO_SCAN_CHAIN_FILE) $(ECO_SPARE_FILE) $(ECO_PACKAGE) $(NETLIST)
	@mkdir -p $(ECO_CHECK_DIR)
	@$(ECO_FLOORPLAN_CHECK) > $(ECO_CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -h '^  \(ok  \|FAIL\) \|^FLOORPLAN CHECK' $(ECO_CHECK_DIR)/floorplan.log; exit $$status

# Each case edits the ECO's database in memory and must fail on the item in its "# expect:" line,
# with the text of its "# message:" line where it has one. The release 2.1 cases stay with
# check-floorplan-cases.
eco-floorplan-cases: $(ECO_ODB) $(ECO_SCAN_CHAIN_FILE) $(ECO_SPARE_FILE) $(ECO_PACKAGE) $(NETLIST)
	@mkdir -p $(ECO_CHECK_DIR)
	@for case in $(ECO_CASES); do \
	  log=$(ECO_CHECK_DIR)/$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  message=$$(sed -n 's/^# message: //p' $$case); \
	  if FLOORPLAN_CASE=$$case $(ECO_FLOORPLAN_CHECK) > $$log 2>&1; then \
	    echo "$$case: the floorplan check passed a bad design"; exit 1; \
	  fi; \
	  if ! grep -q "FLOORPLAN CHECK FAIL" $$log || ! grep "FAIL $$expect:" $$log | grep -qF -- "$$message"; then \
	    echo "$$case: the check did not fail on $$expect $$message"; tail -20 $$log; exit 1; \
	  fi; \
	  echo "$$case: failed as expected"; grep "FAIL $$expect:" $$log | grep -F -- "$$message" | head -3; \
	done

# SCAN CASE
# A chain list that names a spare flop which the netlist leaves off its chain
eco-check-cases: CHECK_DIR = $(ECO_CHECK_DIR)
eco-check-cases: eco-floorplan-cases
	$(call must_fail,scan_shift_spare_off_chain,SIM="$(SIM)" $(PYTHON_EXE) scripts/scan_shift.py \
	  tests/cases/scan_shift_spare_off_chain.v --chains tests/cases/scan_shift_spare_off_chain.txt \
	  --work $(CHECK_DIR)/case_scan_spare,SCAN SHIFT FAIL)

# PICTURE
# The used spares and the wires of the nets that the fix made or changed, over the placement, with
# a second picture of the area round the spares
eco-picture: $(PNR_DIR)/$(ECO_STEM).def $(ECO_SPARE_FILE)
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/eco_picture.py $(TECH_DIR)/asap7_7m.lyt $< $(ECO_SPARE_FILE) $(MACRO_MASTER) \
	  $(PICTURE_DIR)/$(DESIGN_NAME)_eco.png $(PICTURE_DIR)/$(DESIGN_NAME)_eco_detail.png
