# POWER BY GROUP
# The split of the workload's power reads a finished sign-off, whose folder POWER_SIGNOFF names.
.PHONY: power-groups power-groups-case

POWER_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
POWER_LIMITS = signoff/$(DESIGN_NAME).limits.toml
POWER_GROUPS_DIR = build/power_groups/$(notdir $(POWER_SIGNOFF))
POWER_MACRO_CELLS = $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *=.*/\1/p' $(POWER_LIMITS))
POWER_GROUPS = $(PYTHON_EXE) scripts/power_groups.py --limits $(POWER_LIMITS)

# The macros' clock-pin energy needs a power analysis of its own, with the sign-off's activity.
$(POWER_GROUPS_DIR)/macros.tsv: $(POWER_SIGNOFF)/power/instances.tsv scripts/power_macros.tcl $(POWER_LIMITS)
	@mkdir -p $(@D)
	SIGNOFF_POWER_DIR=$(POWER_SIGNOFF)/power MACRO_CELLS='$(POWER_MACRO_CELLS)' MACRO_TABLE=$@ \
	  openroad -exit -no_init -no_splash -threads 2 scripts/power_macros.tcl > $(POWER_GROUPS_DIR)/macros.log 2>&1 \
	  || { grep -v '^  ' $(POWER_GROUPS_DIR)/macros.log | tail -20; exit 1; }

power-groups: $(POWER_GROUPS_DIR)/macros.tsv
	$(POWER_GROUPS) $(POWER_SIGNOFF) --macros $< | tee $(POWER_GROUPS_DIR)/power_groups.txt; exit $${PIPESTATUS[0]}

# Each case edits a copy of the sign-off's instances.tsv, and the split must then fail with the text
# that the case gives in its first line.
POWER_CASE_DIR = build/power_groups/cases
power-groups-case: $(POWER_GROUPS_DIR)/macros.tsv
	@for case in tests/cases/power_groups_*.sed; do \
	  name=$$(basename $$case .sed); copy=$(POWER_CASE_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy/power; \
	  cp $(POWER_SIGNOFF)/report.json $$copy/; ln -s $(abspath $(POWER_SIGNOFF))/activity $$copy/activity; \
	  cp $(POWER_SIGNOFF)/power/power.log $(POWER_SIGNOFF)/power/clocks.log $$copy/power/; \
	  sed -f $$case $(POWER_SIGNOFF)/power/instances.tsv > $$copy/power/instances.tsv; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(POWER_GROUPS) $$copy --macros $< > $$copy.log 2>&1; then \
	    echo "$$case: the split passed a bad input"; exit 1; fi; \
	  if ! grep "POWER GROUPS FAIL" $$copy.log | grep -qF -- "$$expect"; then \
	    echo "$$case: the split did not fail on $$expect"; tail -5 $$copy.log; exit 1; fi; \
	  echo "$$case: failed as expected"; grep -F "POWER GROUPS FAIL" $$copy.log; \
	done

# SRAM SHARES
# Each macro's enabled cycles and clock edges in the bench's workload window and in the whole run,
# from the simulator on the RTL, beside the sign-off's activity where that folder holds one.
SRAM_SHARES_DIR = build/sram_shares
SRAM_SHARES = SIM="$(SIM)" $(PYTHON_EXE) scripts/sram_shares.py --design design.json
sram_shares_signoff = $(if $(wildcard $(1)/activity/activity.tcl),--signoff $(1))

.PHONY: sram-shares sram-shares-release-2.3 sram-shares-cases
sram-shares:
	$(SRAM_SHARES) --work $(SRAM_SHARES_DIR)/rtl $(call sram_shares_signoff,$(POWER_SIGNOFF))

# Release 2.3's RTL from the history, on the same bench. Its macros are clocked in every cycle.
RELEASE_2_3_COMMIT = 38c2237
RELEASE_2_3_SIGNOFF ?=
sram-shares-release-2.3:
	$(call RTL_FROM_HISTORY,$(RELEASE_2_3_COMMIT),$(SRAM_SHARES_DIR)/release_2.3)
	$(SRAM_SHARES) --files $(SRAM_SHARES_DIR)/release_2.3/files.f --define "EXPECTED_REVISION=16'h0203" \
	  --macro-clock free --work $(SRAM_SHARES_DIR)/release_2.3/run $(call sram_shares_signoff,$(RELEASE_2_3_SIGNOFF))

# A monitor that counts offered lookups or learns, a window that starts four cycles late, and a gate
# held open with its assertion taken out must each fail.
sram-shares-cases: CHECK_DIR = $(SRAM_SHARES_DIR)/cases
sram-shares-cases:
	$(call must_fail,sram_shares_lookups_offered,$(SRAM_SHARES) --work $(SRAM_SHARES_DIR)/cases/lookups_offered \
	  --case sram_shares_monitor.sv tests/cases/sram_shares_lookups_offered.sed,SRAM SHARES FAIL: the window has .* lookups)
	$(call must_fail,sram_shares_learns_offered,$(SRAM_SHARES) --work $(SRAM_SHARES_DIR)/cases/learns_offered \
	  --case sram_shares_monitor.sv tests/cases/sram_shares_learns_offered.sed,SRAM SHARES FAIL: the window has .* learns)
	$(call must_fail,sram_shares_window_late,$(SRAM_SHARES) --work $(SRAM_SHARES_DIR)/cases/window_late \
	  --case sram_shares_monitor.sv tests/cases/sram_shares_window_late.sed,SRAM SHARES FAIL: the monitor's window ends)
	$(call must_fail,sram_shares_gate_open,$(SRAM_SHARES) --work $(SRAM_SHARES_DIR)/cases/gate_open \
	  --case fss_sram_256x64.sv tests/cases/sram_shares_gate_open.sed,SRAM SHARES FAIL: 20 macros have clock edges)

# ENABLE REGISTERS
# Registers that load under an enable outside a clock gate, by bank, from a netlist. A clk_core bank
# wider than ENABLE_GATE_WIDTH flops must sit behind a gate, but for the port capture registers,
# whose clock stays at the port reference, and the banks that load in more than half the cycles.
# ENABLE_SIGNOFF adds each bank's load share and its flops' power from a sign-off of that very
# netlist. An empty ENABLE_GATE_WIDTH only counts.
.PHONY: enable-registers enable-registers-case

ENABLE_NETLIST    ?= $(SYNTH_NETLIST)
ENABLE_SIGNOFF    ?=
ENABLE_DIR        ?= build/enable_registers
ENABLE_GATE_WIDTH ?= 6
ENABLE_PORT_BANKS  = u_learn.skid_data[0] u_learn.skid_data[1] u_lookup.key
ENABLE_BUSY_BANKS  = u_framer.frame_timer u_framer.ack_timer u_framer.replay_timer u_framer.init_timer \
                     u_merge.stall_count u_merge.read_pointer $(foreach way,0 1 2 3,u_table.g_way[$(way)].address)
ENABLE_CHECK = $(PYTHON_EXE) scripts/enable_registers.py $(addprefix --lib ,$(call asap7_libs,LVT) $(SRAM_LIB)) \
                 $(if $(ENABLE_GATE_WIDTH),--width $(ENABLE_GATE_WIDTH))

enable-registers: $(ENABLE_NETLIST)
	@mkdir -p $(ENABLE_DIR)
	$(ENABLE_CHECK) $< --table $(ENABLE_DIR)/banks.tsv \
	  $(if $(ENABLE_GATE_WIDTH),$(foreach bank,$(ENABLE_PORT_BANKS) $(ENABLE_BUSY_BANKS),--allow '$(bank)')) \
	  $(if $(ENABLE_SIGNOFF),--activity $(ENABLE_SIGNOFF)/activity/activity.tcl --power $(ENABLE_SIGNOFF)/power/instances.tsv)

# Seven flops that hold through their own mux on the free clock must fail the check.
enable-registers-case:
	$(call must_fail,enable_registers_ungated_bank,$(ENABLE_CHECK) tests/cases/enable_registers_ungated_bank.v,ENABLE REGISTERS FAIL: u_unit.data)
