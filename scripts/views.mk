# Views of the routed block for chip integration

VIEWS_LAYOUT ?= $(BUILD)/layout
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_THREADS ?= 3
VIEWS_HOOKS ?= $(wildcard tools/views_hooks.tcl)
VIEWS_MODES := func shift capture
VIEWS_CORNERS := SS TT FF
VIEWS_CHECK_CORNERS := SS FF
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
STA ?= sta
TCLSH ?= tclsh
PYTHON ?= python3

# Bounds of the read-back
# The model may read at most 3 ps better than the flat block at a port. It may read worse
# by more, because its early clock to output of the AHB read data comes up to 18 ps early.
# The resolved SDC may move an endpoint's slack by 5 ps from the sign-off SDC's.
VIEWS_OPTIMISM_PS ?= 3
VIEWS_PESSIMISM_PS ?= 25
VIEWS_SDC_MOVE_PS ?= 5

VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(TOP)_$(mode)_$(corner).lib))
VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v \
  $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/power_sources.toml $(VIEWS_SDC) $(VIEWS_LIBERTY)
VIEWS_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(VIEWS_CORNERS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

VIEWS_ENV = VIEWS_TOP=$(TOP) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP).spef

# Run one step into its log and record its time
# $(1) is the step's name, $(2) the command.
define views_step
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(1)"
	@start=$$(date +%s); \
	  $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, log in $(VIEWS_WORK)/$(1).log"; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(VIEWS_DIR)/times.txt; \
	  echo "views: $(1) done in $$seconds s"
endef

.PHONY: views views-check

views: $(VIEWS_FILES) $(VIEWS_DIR)/manifest.txt

# sequential cells whose clock gates pass every edge
$(VIEWS_WORK)/liberty.done: scripts/views/clock_gate_libs.py $(VIEWS_SEQ_LIBS)
	$(call views_step,liberty,$(PYTHON) scripts/views/clock_gate_libs.py --out $(VIEWS_WORK)/liberty $(VIEWS_SEQ_LIBS))
	@touch $@

# netlists, the router's abstract and the supply straps
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_WORK)/abstract_raw.lef $(VIEWS_WORK)/supply_shapes.tsv &: \
  $(VIEWS_LAYOUT)/6_final.odb scripts/views/database.tcl
	$(call views_step,database,$(VIEWS_ENV) $(PNR_RUN) scripts/views/database.tcl)

# abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/abstract_raw.lef $(VIEWS_WORK)/supply_shapes.tsv $(VIEWS_LAYOUT)/power_sources.toml \
  scripts/views/abstract.py
	$(call views_step,abstract,$(PYTHON) scripts/views/abstract.py --raw $(VIEWS_WORK)/abstract_raw.lef \
	  --shapes $(VIEWS_WORK)/supply_shapes.tsv --sources $(VIEWS_LAYOUT)/power_sources.toml \
	  --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@)
	@tail -1 $(VIEWS_WORK)/abstract.log

$(VIEWS_DIR)/power_sources.toml: $(VIEWS_LAYOUT)/power_sources.toml
	@mkdir -p $(@D)
	cp $< $@

# GDS, merged by the flow
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_LAYOUT)/6_final.def
	@test $(VIEWS_LAYOUT)/6_final.gds -nt $(VIEWS_LAYOUT)/6_final.def \
	  || { echo "views: 6_final.gds is older than 6_final.def, merge it again (make finish)"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# parasitics, by sign-off's extraction from the DEF
$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_LAYOUT)/6_final.def scripts/views/extract.tcl
	$(call views_step,extract,$(VIEWS_ENV) $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit \
	  scripts/views/extract.tcl)

# constraints with the helper's reference pins resolved at all three corners
# The picks take minutes to time, so make keeps them once the SDCs are written.
.SECONDARY: $(VIEWS_MODES:%=$(VIEWS_WORK)/%.picks) $(VIEWS_MODES:%=$(VIEWS_WORK)/%.boundary.sdc)
$(VIEWS_WORK)/%.picks: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_WORK)/liberty.done \
  constraints/$(TOP)_%.sdc $(SDC_FILES) scripts/views/resolve_sdc.tcl scripts/views/libraries.tcl
	$(call views_step,resolve_$*,$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=constraints/$(TOP)_$*.sdc VIEWS_PICKS=$@ \
	  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/resolve_sdc.tcl)
	@grep "^views:" $(VIEWS_WORK)/resolve_$*.log

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/%.picks scripts/views/flatten_sdc.tcl
	$(TCLSH) scripts/views/flatten_sdc.tcl constraints/$(TOP)_$*.sdc $< views $@

$(VIEWS_WORK)/%.model.sdc: $(VIEWS_WORK)/%.picks scripts/views/flatten_sdc.tcl
	$(TCLSH) scripts/views/flatten_sdc.tcl constraints/$(TOP)_$*.sdc $< model $@

$(VIEWS_WORK)/%.boundary.sdc: $(VIEWS_WORK)/%.picks scripts/views/flatten_sdc.tcl
	$(TCLSH) scripts/views/flatten_sdc.tcl constraints/$(TOP)_$*.sdc $< boundary $@

# timing models, one mode and corner a session
VIEWS_RAW_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_WORK)/$(mode)_$(corner).model.lib $(VIEWS_WORK)/$(mode)_$(corner).figures.tsv))
.SECONDARY: $(VIEWS_RAW_MODELS)
$(VIEWS_WORK)/%.model.lib $(VIEWS_WORK)/%.figures.tsv: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_DIR)/$(TOP).spef \
  $(VIEWS_WORK)/liberty.done $(VIEWS_MODES:%=$(VIEWS_WORK)/%.model.sdc) scripts/views/timing_model.tcl \
  scripts/views/output_arcs.tcl scripts/views/libraries.tcl $(VIEWS_HOOKS)
	$(call views_step,model_$*,$(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEWS_SDC=$(VIEWS_WORK)/$(word 1,$(subst _, ,$*)).model.sdc VIEWS_LIBERTY=$(VIEWS_WORK)/$*.model.lib \
	  VIEWS_FIGURES=$(VIEWS_WORK)/$*.figures.tsv VIEWS_HOOKS=$(VIEWS_HOOKS) $(PNR_RUN) scripts/views/timing_model.tcl)

# Pad each model where paths through output-started arcs make the block worse
$(VIEWS_DIR)/lib/$(TOP)_%.lib: $(VIEWS_WORK)/%.model.lib $(VIEWS_WORK)/%.figures.tsv scripts/views/pad_model.py
	@mkdir -p $(@D)
	$(call views_step,pad_$*,$(PYTHON) scripts/views/pad_model.py --model $< --figures $(VIEWS_WORK)/$*.figures.tsv \
	  --cell $(TOP) --out $@ --shifts $(VIEWS_DIR)/lib/$(TOP)_$*.shifts.tsv)
	@tail -1 $(VIEWS_WORK)/pad_$*.log

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)) > manifest.txt
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR)"

# Read the views back

views_check_tables = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK)/$(mode)/$(1)_$(corner).tsv))
VIEWS_FLAT_INPUTS = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_WORK)/liberty.done scripts/views/flat_timing.tcl \
  scripts/views/libraries.tcl
VIEWS_FLAT_RUN = $(STA) -no_init -no_splash -threads 1 -exit scripts/views/flat_timing.tcl

# GDS and abstract against the DEF
views-check: $(VIEWS_CHECK)/gds.pass $(VIEWS_CHECK)/lef.pass $(VIEWS_CHECK)/boundary.tsv $(VIEWS_CHECK)/endpoints.tsv
	@echo "views-check: PASS, tables in $(VIEWS_CHECK)"

$(VIEWS_CHECK)/gds.pass: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT)/6_final.def scripts/views/check_gds.py
	$(call views_step,check_gds,$(PYTHON) scripts/views/check_gds.py --gds $< --def $(VIEWS_LAYOUT)/6_final.def --top $(TOP))
	@grep "^check_gds" $(VIEWS_WORK)/check_gds.log
	@mkdir -p $(@D) && touch $@

$(VIEWS_CHECK)/lef.pass: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LAYOUT)/6_final.def $(VIEWS_LAYOUT)/power_sources.toml scripts/views/check_lef.py
	$(call views_step,check_lef,$(PYTHON) scripts/views/check_lef.py --lef $< --def $(VIEWS_LAYOUT)/6_final.def \
	  --sources $(VIEWS_LAYOUT)/power_sources.toml --top $(TOP))
	@grep "^check_lef" $(VIEWS_WORK)/check_lef.log
	@mkdir -p $(@D) && touch $@

# wrapper of each mode, from its slow model
$(VIEWS_CHECK)/%/ports.tsv: $(VIEWS_DIR)/lib/$(TOP)_%_SS.lib $(VIEWS_DIR)/$(TOP)_%.sdc scripts/views/wrapper.py \
  scripts/views/liberty_model.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/wrapper.py --model $< --sdc $(VIEWS_DIR)/$(TOP)_$*.sdc --top $(TOP) --out $(@D)

# Time one mode at one corner: the model in its wrapper, the flat block with the wrapper's
# port timing, and the flat block under the resolved and the sign-off SDC
define views_check_run
$(VIEWS_CHECK)/$(1)/wrapper_$(2).tsv: $(VIEWS_CHECK)/$(1)/ports.tsv $(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib \
  $(VIEWS_DIR)/$(TOP).lef scripts/views/wrapper_timing.tcl
	$$(call views_step,check_wrapper_$(1)_$(2),$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_WRAPPER=$(VIEWS_CHECK)/$(1) \
	  VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_LIBERTY=$(VIEWS_DIR)/lib/$(TOP)_$(1)_$(2).lib VIEWS_OUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/views/wrapper_timing.tcl)

$(VIEWS_CHECK)/$(1)/flat_$(2).tsv: $(VIEWS_CHECK)/$(1)/wrapper_$(2).tsv $(VIEWS_WORK)/$(1).boundary.sdc $(VIEWS_FLAT_INPUTS)
	$$(call views_step,check_boundary_$(1)_$(2),$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_KIND=boundary \
	  VIEWS_SDC=$(VIEWS_WORK)/$(1).boundary.sdc VIEWS_BOUNDARY=$(VIEWS_CHECK)/$(1)/wrapper_$(2).tsv \
	  VIEWS_PORTS=$(VIEWS_CHECK)/$(1)/ports.tsv VIEWS_OUT=$$@ $(VIEWS_FLAT_RUN))

$(VIEWS_CHECK)/$(1)/views_$(2).tsv: $(VIEWS_DIR)/$(TOP)_$(1).sdc $(VIEWS_FLAT_INPUTS)
	@mkdir -p $$(@D)
	$$(call views_step,check_views_$(1)_$(2),$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_KIND=views \
	  VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc VIEWS_OUT=$$@ $(VIEWS_FLAT_RUN))

$(VIEWS_CHECK)/$(1)/signoff_$(2).tsv: constraints/$(TOP)_$(1).sdc $(SDC_FILES) $(VIEWS_FLAT_INPUTS)
	@mkdir -p $$(@D)
	$$(call views_step,check_signoff_$(1)_$(2),$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_KIND=signoff \
	  VIEWS_SDC=constraints/$(TOP)_$(1).sdc VIEWS_OUT=$$@ $(VIEWS_FLAT_RUN))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call views_check_run,$(mode),$(corner)))))

# comparisons over every mode and corner
$(VIEWS_CHECK)/boundary.tsv: $(call views_check_tables,wrapper) $(call views_check_tables,flat) scripts/views/compare.py
	$(call views_step,check_boundary,$(PYTHON) scripts/views/compare.py --check-dir $(VIEWS_CHECK) \
	  --modes $(VIEWS_MODES) --corners $(VIEWS_CHECK_CORNERS) --optimism-ps $(VIEWS_OPTIMISM_PS) \
	  --pessimism-ps $(VIEWS_PESSIMISM_PS) --table $@)
	@grep "^compare" $(VIEWS_WORK)/check_boundary.log

$(VIEWS_CHECK)/endpoints.tsv: $(call views_check_tables,views) $(call views_check_tables,signoff) \
  scripts/views/compare_endpoints.py
	$(call views_step,check_endpoints,$(PYTHON) scripts/views/compare_endpoints.py --check-dir $(VIEWS_CHECK) \
	  --log-dir $(VIEWS_WORK) --modes $(VIEWS_MODES) --corners $(VIEWS_CHECK_CORNERS) --move-ps $(VIEWS_SDC_MOVE_PS) \
	  --table $@)
	@grep "^compare" $(VIEWS_WORK)/check_endpoints.log

# Each check of the views on its bad input, which it must refuse
# A check that stops without its own FAIL line has crashed, which counts as no refusal.
VIEWS_BAD := tests/bad_input
VIEWS_BAD_WORK = $(VIEWS_WORK)/bad_input

define views_must_fail
	@if $(2) > $(VIEWS_BAD_WORK)/$(1).log 2>&1; then \
	  echo "views-bad-inputs: FAIL, $(1) passed its bad input"; exit 1; \
	elif ! grep -q ": FAIL" $(VIEWS_BAD_WORK)/$(1).log; then \
	  echo "views-bad-inputs: FAIL, $(1) stopped without a finding, log in $(VIEWS_BAD_WORK)/$(1).log"; exit 1; \
	else \
	  echo "views-bad-inputs: $(1) refused its bad input: $$(grep -m1 ': FAIL' $(VIEWS_BAD_WORK)/$(1).log)"; \
	fi
endef

.PHONY: views-bad-inputs
views-bad-inputs: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds
	@mkdir -p $(VIEWS_BAD_WORK)
	$(call views_must_fail,boundary,$(PYTHON) scripts/views/compare.py --check-dir $(VIEWS_BAD)/views_boundary \
	  --modes func --corners SS --optimism-ps $(VIEWS_OPTIMISM_PS) --pessimism-ps $(VIEWS_PESSIMISM_PS) \
	  --table $(VIEWS_BAD_WORK)/boundary.tsv)
	$(call views_must_fail,boundary_missing,$(PYTHON) scripts/views/compare.py --check-dir $(VIEWS_BAD)/views_boundary \
	  --modes func --corners FF --optimism-ps $(VIEWS_OPTIMISM_PS) --pessimism-ps $(VIEWS_PESSIMISM_PS) \
	  --table $(VIEWS_BAD_WORK)/boundary_missing.tsv)
	$(call views_must_fail,endpoints,$(PYTHON) scripts/views/compare_endpoints.py --check-dir $(VIEWS_BAD)/views_endpoints \
	  --log-dir $(VIEWS_BAD)/views_endpoints --modes func --corners SS --move-ps $(VIEWS_SDC_MOVE_PS) \
	  --table $(VIEWS_BAD_WORK)/endpoints.tsv)
	@sed -f $(VIEWS_BAD)/views_abstract.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_WORK)/$(TOP).lef
	$(call views_must_fail,abstract,$(PYTHON) scripts/views/check_lef.py --lef $(VIEWS_BAD_WORK)/$(TOP).lef \
	  --def $(VIEWS_LAYOUT)/6_final.def --sources $(VIEWS_LAYOUT)/power_sources.toml --top $(TOP))
	$(call views_must_fail,pad,$(PYTHON) scripts/views/pad_model.py --model $(VIEWS_BAD)/views_pad/model.lib \
	  --figures $(VIEWS_BAD)/views_pad/figures.tsv --cell $(TOP) --out $(VIEWS_BAD_WORK)/pad.lib \
	  --shifts $(VIEWS_BAD_WORK)/pad_shifts.tsv)
	$(call views_must_fail,gds,$(PYTHON) scripts/views/check_gds.py --gds $(VIEWS_DIR)/$(TOP).gds \
	  --def $(VIEWS_BAD)/views_gds.def --top $(TOP))
