# Tool commands and recipes

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

empty :=
space := $(empty) $(empty)
comma := ,

TOP ?= sorrento_ce
BUILD ?= build
THREADS ?= 8
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_SDC ?= constraints/$(TOP)_func.sdc

# layout runner and its own hooks
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS ?= $(wildcard tools/pnr_hooks.tcl)

# slow-corner libraries, logic before macros
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIB_FILES := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB_FILES := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	@echo "synth: $(TOP) at the slow corner, $(THREADS) threads"
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(TOP) $(SYNTH_DIR) \
	  $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^synth:|^worst" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL
# The checker refuses paths through a link, so it runs in the real build folder with its
# inputs one folder below. Scan outputs leave both sides, and scan_en is held at 0. The job
# lets an x of the reference take any value, so the recipe prints where the reference holds x.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)))

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	@test -d "$(realpath $(BUILD))"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference"
	@$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@sed -n 's/^x /equiv: the reference holds x at /p' $(EQUIV_DIR)/findings.txt
	@python3 scripts/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(TOP) scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(EQUIV_LIBS)|' \
	  tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving, up to 30 minutes"
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
	@echo "equiv: $(EQUIV_NETLIST) equals the RTL"
