# BENCH MUTANT CASES
# Each case is a sed script that edits one RTL file, and the first line of the script names the
# bench runs that must then fail. The simulator runs those runs through the assertion check twice:
# on the RTL as it stands, where they must pass, and on a copy with the edit, where each must fail.
.PHONY: bench-mutant-cases

BENCH_CASE_DIR = build/bench_mutant_cases
BENCH_MUTANT_CASES = bench_mutant_vr10:fss_merge.sv \
                     bench_mutant_vr12:fss_framer.sv \
                     bench_revision_core_access:fss_reg_bridge.sv \
                     bench_hold_release_init:fss_framer.sv \
                     bench_link_down_late:fss_framer.sv \
                     bench_ack_step_128:fss_framer.sv

BENCH_CASE_CHECK = SIM="$(SIM)" $(PYTHON_EXE) scripts/check_assertions.py $(addprefix --assertion ,$(ASSERTIONS))

# A copy of a design description whose bench keeps only the named runs, e.g. test=link
BENCH_CASE_DESIGN = $(PYTHON_EXE) -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  kept = [run for run in design["bench"]["plusargs"] if run.split()[0][1:] in sys.argv[3:]]; \
  len(kept) == len(set(sys.argv[3:])) or sys.exit(sys.argv[1] + " lacks a run of " + " ".join(sys.argv[3:])); \
  design["bench"]["plusargs"] = kept; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)'

# $(call bench_mutant_cases,CASES,DESIGN DESCRIPTION,WORK FOLDER)
define bench_mutant_cases
	@survivors=""; \
	for entry in $(1); do \
	  name=$${entry%%:*}; file=$${entry#*:}; sed_file=tests/cases/$$name.sed; work=$(3)/$$name; \
	  runs=$$(head -1 $$sed_file | grep -o 'test=[a-z_]*' | sort -u); \
	  rm -rf $$work; mkdir -p $$work; \
	  $(BENCH_CASE_DESIGN) $(2) $$work/design.json $$runs || exit 1; \
	  if ! $(BENCH_CASE_CHECK) --design $$work/design.json --work $$work/clean > $$work/clean.log 2>&1; then \
	    echo "$$name: the runs fail on the RTL as it stands"; cat $$work/clean.log; exit 1; fi; \
	  $(BENCH_CASE_CHECK) --design $$work/design.json --work $$work/mutant --case $$file $$sed_file \
	    > $$work/mutant.log 2>&1; \
	  for run in $$runs; do \
	    line=$$(grep "^  +$$run[ :]" $$work/mutant.log); \
	    if [ -z "$$line" ]; then echo "$$name: +$$run did not run"; cat $$work/mutant.log; exit 1; fi; \
	    case "$$line" in \
	      *": FAIL "*) echo "$$name: +$$run failed as expected"; \
	                   grep -h "^ERROR bench" $$(echo "$$line" | sed 's/.*log \(.*\))$$/\1/') | head -2;; \
	      *) echo "$$name: +$$run passed with the edit"; survivors="$$survivors $$name"; \
	         grep -h "BENCH PASS" $$(echo "$$line" | sed 's/.*log \(.*\))$$/\1/') | head -1;; \
	    esac; \
	  done; \
	done; \
	if [ -n "$$survivors" ]; then echo "BENCH MUTANT CASES FAIL: not caught:$$survivors"; exit 1; fi; \
	echo "BENCH MUTANT CASES PASS: every case failed its runs"
endef

bench-mutant-cases:
	$(call bench_mutant_cases,$(BENCH_MUTANT_CASES),design.json,$(BENCH_CASE_DIR))

# Release 2.2's cases edit the patched copy, and its bench's new checks must catch each.
.PHONY: eco-bench-mutant-cases
ECO_BENCH_MUTANT_CASES = eco_bench_peer_blocked_set:fss_regs.sv \
                         eco_bench_learn_dropped_set:fss_regs.sv \
                         eco_bench_link_lost_clear:fss_regs.sv \
                         eco_bench_link_lost_any_down:fss_framer.sv \
                         eco_bench_sticky_reset:fss_regs.sv \
                         eco_bench_revision_0201:fss_pkg.sv \
                         eco_bench_clear_beats_set:fss_regs.sv \
                         eco_bench_stash_full_clear:fss_regs.sv \
                         eco_bench_link_lost_held:fss_framer.sv \
                         eco_bench_status_swapped:fss_regs.sv \
                         eco_bench_link_lost_bit6:fss_regs.sv \
                         eco_bench_stash_full_at_drop:fss_regs.sv

eco-bench-mutant-cases: $(ECO_DESIGN)
	$(call bench_mutant_cases,$(ECO_BENCH_MUTANT_CASES),$(ECO_DESIGN),build/eco_bench_mutant_cases)
