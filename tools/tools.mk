# TOOL COMMANDS
# Every other make file reaches the vendor tools through these variables only.

# $(PNR) script.tcl runs an OpenROAD Tcl script in batch on four threads, log on stdout
PNR = laypnr -exit -no_init -no_splash -threads 4
# $(SYNTH) script.tcl [words] runs a synthesis Tcl script
SYNTH = TMPDIR=/tmp gatesyn
# $(EQCHECK) --config job.yaml proves two netlists equal, exit 0 only on a proof
EQCHECK = eqcheck
# $(SIM) [-f list] files --top tb runs a four-state simulation, exit 1 on a failed check
SIM = poppy sim
# synthesized netlist that the layout flow starts from
SYNTH_NETLIST = build/synth/redbud_fss.v

# A make file that includes this one keeps its own first target as the default goal.
tools_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LIB_GROUPS = SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                   AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
asap7_libs = $(foreach group,$(ASAP7_LIB_GROUPS),$(ASAP7_LIB_DIR)/asap7sc7p5t_$(subst %,$(1),$(group)))
SRAM_LIB = $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_SDC = constraints/redbud_fss_func.sdc
RTL_FILE_LIST = rtl/files.f
RTL_FILES = $(shell cat $(RTL_FILE_LIST) 2>/dev/null)

# $(call SYNTHESIZE,FILE LIST,FOLDER) writes FOLDER/redbud_fss.v with the release's settings
define SYNTHESIZE
rm -rf $(2)
mkdir -p $(2)
$(SYNTH) tools/synth.tcl $(2) $(SYNTH_SDC) $(1) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
grep -h "FLOW-04[0-2]\|PROOF-001" $(2)/synth.log || true
endef

$(SYNTH_NETLIST): $(RTL_FILE_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl build/tech/asap7_7m_tech.lef
	$(call SYNTHESIZE,$(RTL_FILE_LIST),$(SYNTH_DIR))

.PHONY: synth eqcheck-synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# $(call PROVE_EQUIVALENT,NETLIST,FOLDER[,REFERENCE FILE LIST,STAGES,JOB KEYS]) proves NETLIST equal
# to the RTL, with scan_en held low and scan_out taken off both designs. The reference is rtl/files.f
# and the hints are the stages of the main synthesis unless others are given. JOB KEYS is a file of
# further job lines, such as eqcheck_reset.yaml. The checker refuses paths through links and inputs
# in its own folder, so it runs in the real path of FOLDER with its inputs in FOLDER/in.
# job lines for a proof that starts from a reset of both clock domains
RESET_PROOF_KEYS = tools/eqcheck_reset.yaml
REFERENCE_LIBS = $(call asap7_libs,LVT) $(SRAM_LIB)
EQCHECK_LIBS = $(call asap7_libs,LVT) $(call asap7_libs,SLVT) $(call asap7_libs,RVT) $(SRAM_LIB)

define PROVE_EQUIVALENT
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top redbud_fss $(addprefix --lib ,$(REFERENCE_LIBS)) --remove-port scan_out --findings $(2)/in/reference.findings -o $(2)/in/reference.v -f $(or $(3),$(RTL_FILE_LIST)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
python3 tools/drop_ports.py $(1) $(2)/in/netlist.v redbud_fss scan_out
cp -r $(or $(4),$(SYNTH_DIR)/stages) $(2)/in/stages
sed "s|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|; s|,]|]|" tools/eqcheck.yaml > $(2)/job.yaml
$(if $(5),cat $(5) >> $(2)/job.yaml)
cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
endef

eqcheck-synth: $(SYNTH_NETLIST)
	$(call PROVE_EQUIVALENT,$(SYNTH_NETLIST),build/equivalence/synth)

.DEFAULT_GOAL := $(tools_default_goal)

# CLOCK TREE OPTIONS
# -max_skew and -max_slew belong to this place-and-route tool's tree builder, not to OpenROAD's, so the
# clock tree stage takes them from here.
export CTS_TREE_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_SINK_SLEW)
export CTS_BRANCH_ARGS = -max_slew $(SRAM_CLOCK_SLEW)
