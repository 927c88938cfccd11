# BENCH MUTANT CASES
# Each case is a sed script that edits one RTL file, and the first line of the script names the
# checks that must then fail: bench runs (test=NAME) and formal jobs (formal=JOB, formal/JOB.sby),
# or both. The simulator runs the named runs through the assertion check twice: on the RTL as it
# stands, where they must pass, and on a copy with the edit, where each must fail. A formal job
# likewise runs on the RTL as it stands, where it must prove its properties (PASS), and on a copy
# of rtl/ with the edit (formal/case_tree.sh), where it must end in a counterexample (FAIL); an
# UNKNOWN, TIMEOUT, ERROR or missing status there leaves the case not caught. A formal job serves
# an edit that no bench run can reach from the ports, such as two events in one cycle.
.PHONY: bench-mutant-cases

BENCH_CASE_DIR = build/bench_mutant_cases

# BENCH_LISTED_MISSES names cases that the target reports as listed misses without failing. It is
# empty, so mutant 7 of fss_merge.sv (row VR-10) fails the target as a listed miss: make formal-vr10
# proves the three parts of the argument that no port shows it, but they are put together by hand.
BENCH_LISTED_MISSES ?=
BENCH_MUTANT_CASES = bench_mutant_vr10:fss_merge.sv \
                     bench_mutant_vr12:fss_framer.sv \
                     bench_revision_core_access:fss_reg_bridge.sv \
                     bench_hold_release_init:fss_framer.sv \
                     bench_link_down_late:fss_framer.sv \
                     bench_ack_step_128:fss_framer.sv \
                     bench_peer_blocked_set:fss_regs.sv \
                     bench_learn_dropped_set:fss_regs.sv \
                     bench_link_lost_clear:fss_regs.sv \
                     bench_link_lost_any_down:fss_framer.sv \
                     bench_sticky_reset:fss_regs.sv \
                     bench_revision_0201:fss_pkg.sv \
                     bench_clear_beats_set:fss_regs.sv \
                     bench_stash_full_clear:fss_regs.sv \
                     bench_link_lost_held:fss_framer.sv \
                     bench_status_swapped:fss_regs.sv \
                     bench_link_lost_bit6:fss_regs.sv \
                     bench_stash_full_at_drop:fss_regs.sv \
                     bench_tie_backend_msb:fss_update.sv

BENCH_CASE_CHECK = SIM="$(SIM)" $(PYTHON_EXE) scripts/check_assertions.py $(addprefix --assertion ,$(ASSERTIONS))
BENCH_CASE_FORMAL = SBY="$(SBY)" FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/run_jobs.sh

# A copy of a design description whose bench keeps only the named runs, e.g. test=link
BENCH_CASE_DESIGN = $(PYTHON_EXE) -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  kept = [run for run in design["bench"]["plusargs"] if run.split()[0][1:] in sys.argv[3:]]; \
  len(kept) == len(set(sys.argv[3:])) or sys.exit(sys.argv[1] + " lacks a run of " + " ".join(sys.argv[3:])); \
  design["bench"]["plusargs"] = kept; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)'

# $(call bench_mutant_cases,CASES,DESIGN DESCRIPTION,WORK FOLDER)
define bench_mutant_cases
	@survivors=""; start=$$(date +%s); \
	for entry in $(1); do \
	  name=$${entry%%:*}; file=$${entry#*:}; sed_file=tests/cases/$$name.sed; work=$(3)/$$name; \
	  runs=$$(head -1 $$sed_file | grep -o 'test=[a-z_0-9]*' | sort -u); \
	  jobs=$$(head -1 $$sed_file | grep -o 'formal=[a-z_0-9]*' | sed 's/^formal=//' | sort -u); \
	  if [ -z "$$runs$$jobs" ]; then echo "$$name: names no bench run and no formal job"; exit 1; fi; \
	  rm -rf $$work; mkdir -p $$work; \
	  if [ -n "$$runs" ]; then \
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
	  fi; \
	  if [ -n "$$jobs" ]; then \
	    if ! $(BENCH_CASE_FORMAL) . $$work/formal_clean $$jobs > $$work/formal_clean.log 2>&1; then \
	      echo "$$name: the formal jobs are not proven on the RTL as it stands"; cat $$work/formal_clean.log; exit 1; fi; \
	    formal/case_tree.sh $$work/tree $$file $$sed_file || exit 1; \
	    $(BENCH_CASE_FORMAL) --expect FAIL $$work/tree $$work/formal_mutant $$jobs > $$work/formal_mutant.log 2>&1; \
	    for job in $$jobs; do \
	      line=$$(grep "^formal $$job: " $$work/formal_mutant.log); \
	      case "$$line" in \
	        "formal $$job: FAIL "*) echo "$$name: formal=$$job failed as expected ($${line#formal $$job: })";; \
	        *) echo "$$name: formal=$$job did not fail with the edit ($${line#formal $$job: })"; \
	           survivors="$$survivors $$name";; \
	      esac; \
	    done; \
	  fi; \
	done; \
	echo "Bench mutant cases took $$(( $$(date +%s) - start )) s"; \
	missed=""; \
	for name in $$(echo $$survivors | tr ' ' '\n' | sort -u); do \
	  case " $(BENCH_LISTED_MISSES) " in \
	    *" $$name "*) echo "$$name: not caught, a listed miss";; \
	    *) missed="$$missed $$name";; \
	  esac; \
	done; \
	if [ -n "$$missed" ]; then echo "BENCH MUTANT CASES FAIL: not caught:$$missed"; exit 1; fi; \
	if [ -n "$$survivors" ]; then echo "BENCH MUTANT CASES PASS: every case caught but the listed misses$$survivors"; \
	else echo "BENCH MUTANT CASES PASS: every case failed its runs and formal jobs"; fi
endef

bench-mutant-cases:
	$(call bench_mutant_cases,$(BENCH_MUTANT_CASES),design.json,$(BENCH_CASE_DIR))

# The cases that CI runs. The whole list fails on the listed miss of row VR-10, so CI takes the
# cases named here, which must each be caught: bench_tie_backend_msb leaves bit 13 of the record's
# backend out of the tie compare of the ways read from the table (design review row VR-18).
.PHONY: bench-ci-cases
BENCH_CI_CASES = bench_tie_backend_msb:fss_update.sv

bench-ci-cases:
	$(call bench_mutant_cases,$(BENCH_CI_CASES),design.json,$(BENCH_CASE_DIR))

# RELEASE 3.0 CASES
# The runs of release 3.0's three defects must each fail on that release's RTL, commit 5defa00,
# with every message listed below in its log. There stash_rewrite loses stash keys to stale stash
# steps with the link down and with it up, and its TABLE_SELECT reads of the first, a middle and
# the last stash entry mix two keys. peer_rate sees records merged below one every four cycles in
# frames of 16, 4 and 2 records at one record every four cycles and in backlogs sent back to back.
# Release 3.0 keeps up with frames of 1 record, so those are not listed. timer_zero sees
# REPLAY_TIMEOUT 0 act unlike 1. Each run goes alone, not behind the run that design.json puts
# before it.
.PHONY: bench-release-3.0-cases

RELEASE_3_0_COMMIT = 5defa00
RELEASE_3_0_DIR = build/bench_release_3_0

RELEASE_3_0_STASH_REWRITE = "key lost, link down" "key lost, link up" \
                            "TABLE_SELECT read of the first stash entry" \
                            "TABLE_SELECT read of the middle stash entry" \
                            "TABLE_SELECT read of the last stash entry"
RELEASE_3_0_PEER_RATE = "peer records merged below one every four cycles, frames of 16 " \
                        "peer records merged below one every four cycles, frames of 4 " \
                        "peer records merged below one every four cycles, frames of 2 " \
                        "peer records merged below one every four cycles, a backlog of 1024 in frames of 16 " \
                        "peer records merged below one every four cycles, a backlog of 320 in frames of 4 " \
                        "peer records merged below one every four cycles, a backlog of 320 in frames of 2 "
RELEASE_3_0_TIMER_ZERO = "REPLAY_TIMEOUT written 0"

# A copy of a design description with the RTL of a file list and one run
RELEASE_3_0_DESIGN = $(PYTHON_EXE) -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  design["files"] = [line.strip() for line in open(sys.argv[3]) if line.strip()]; \
  design["bench"]["plusargs"] = ["+test=" + sys.argv[4]]; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)'

# $(call release_3_0_case,RUN,VARIABLE WITH THE MESSAGES)
define release_3_0_case
	@$(RELEASE_3_0_DESIGN) design.json $(RELEASE_3_0_DIR)/$(1).json $(RELEASE_3_0_DIR)/files.f $(1)
	$(call must_fail,release_3_0_$(1),$(BENCH_CASE_CHECK) --design $(RELEASE_3_0_DIR)/$(1).json \
	  --work $(RELEASE_3_0_DIR)/$(1),ASSERTIONS FAIL)
	@for message in $($(2)); do \
	  grep -q "^ERROR bench cycle [0-9]*: $$message" $(RELEASE_3_0_DIR)/$(1)/run_0.log || \
	    { echo "$(1): failed, but not on: $$message"; exit 1; }; \
	  grep -h "^ERROR bench cycle [0-9]*: $$message" $(RELEASE_3_0_DIR)/$(1)/run_0.log | head -1; \
	done
endef

bench-release-3.0-cases: CHECK_DIR = $(RELEASE_3_0_DIR)
bench-release-3.0-cases:
	$(call RTL_FROM_HISTORY,$(RELEASE_3_0_COMMIT),$(RELEASE_3_0_DIR))
	$(call release_3_0_case,stash_rewrite,RELEASE_3_0_STASH_REWRITE)
	$(call release_3_0_case,peer_rate,RELEASE_3_0_PEER_RATE)
	$(call release_3_0_case,timer_zero,RELEASE_3_0_TIMER_ZERO)
