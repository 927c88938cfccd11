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
