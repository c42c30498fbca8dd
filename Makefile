# Sorrento-CE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk
include scripts/checks.mk
include scripts/trigger.mk
include model/model.mk
include scripts/views.mk
include scripts/powerup.mk

OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# layout
LAYOUT := $(BUILD)/layout
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/$(TOP)_func.sdc
export NETLIST FLOW_SDC PNR_HOOKS PLATFORM_DIR
export LAYOUT_DIR := $(LAYOUT)
export NUM_THREADS := $(THREADS)

FLOW_COMMON := flow/setup.tcl $(sort $(SDC_FILES) $(FLOW_SDC)) $(wildcard $(PNR_HOOKS))
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := $(LAYOUT)/2_floorplan.sum $(FLOW_COMMON) flow/place.tcl flow/scan.tcl
CTS_INPUTS := $(LAYOUT)/3_place.sum $(FLOW_COMMON) flow/modes.tcl flow/cts.tcl
ROUTE_INPUTS := $(LAYOUT)/4_cts.sum $(FLOW_COMMON) flow/route.tcl
HOLD_INPUTS := $(LAYOUT)/5_route.sum $(FLOW_COMMON) flow/modes.tcl flow/hold_eco.tcl
FINISH_INPUTS := $(LAYOUT)/5_2_hold.sum $(FLOW_COMMON) flow/modes.tcl flow/finish.tcl flow/scan_en_eco.tcl

# Each stage keeps the hashes of its inputs in a sum file, which is rewritten only when
# they change. A stage is redone when that content changes, whatever the files' dates.
define input_sum
	@mkdir -p $(LAYOUT)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(basename $(notdir $@)) changed"; fi
endef

define run_stage
	@echo "layout: $(1) ($(2))"
	@start=$$(date +%s); \
	  $(PNR_RUN) flow/$(2).tcl > $(LAYOUT)/$(1).log 2>&1 || { tail -30 $(LAYOUT)/$(1).log; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$seconds" >> $(LAYOUT)/stage_times.txt; \
	  echo "layout: $(1) done in $$seconds s"
endef

$(LAYOUT)/2_floorplan.sum: $(NETLIST) FORCE
	$(call input_sum,$(FLOORPLAN_INPUTS))
$(LAYOUT)/2_floorplan.odb: $(LAYOUT)/2_floorplan.sum
	$(call run_stage,2_floorplan,floorplan)

$(LAYOUT)/3_place.sum: $(LAYOUT)/2_floorplan.odb FORCE
	$(call input_sum,$(PLACE_INPUTS))
$(LAYOUT)/3_place.odb: $(LAYOUT)/3_place.sum
	$(call run_stage,3_place,place)

$(LAYOUT)/4_cts.sum: $(LAYOUT)/3_place.odb FORCE
	$(call input_sum,$(CTS_INPUTS))
$(LAYOUT)/4_cts.odb: $(LAYOUT)/4_cts.sum
	$(call run_stage,4_cts,cts)

$(LAYOUT)/5_route.sum: $(LAYOUT)/4_cts.odb FORCE
	$(call input_sum,$(ROUTE_INPUTS))
$(LAYOUT)/5_route.odb: $(LAYOUT)/5_route.sum
	$(call run_stage,5_route,route)

$(LAYOUT)/5_2_hold.sum: $(LAYOUT)/5_route.odb FORCE
	$(call input_sum,$(HOLD_INPUTS))
$(LAYOUT)/5_2_hold.odb: $(LAYOUT)/5_2_hold.sum
	$(call run_stage,5_2_hold,hold_eco)

$(LAYOUT)/6_final.sum: $(LAYOUT)/5_2_hold.odb FORCE
	$(call input_sum,$(FINISH_INPUTS))
$(LAYOUT)/6_final.odb: $(LAYOUT)/6_final.sum
	$(call run_stage,6_final,finish)

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.odb scripts/gds_merge.py
	@echo "layout: merging the GDS"
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd def_file=$(LAYOUT)/6_final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP) > $(LAYOUT)/6_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT)/6_gds.log; exit 1; }

.PHONY: floorplan place cts route hold finish
floorplan: $(LAYOUT)/2_floorplan.odb
place: $(LAYOUT)/3_place.odb
cts: $(LAYOUT)/4_cts.odb
route: $(LAYOUT)/5_route.odb
hold: $(LAYOUT)/5_2_hold.odb
finish: $(LAYOUT)/6_final.gds

# layout pictures
# They read the DEF files of a finished layout, so LAYOUT may name any layout folder, and
# they write into it: $(TOP).png (floorplan, PICTURE_WIDTH wide), $(TOP)_clock.png and
# $(TOP)_congestion.png. The congestion map routes the stage that global routing wrote.
PICTURE_STAGE ?= 6_final
CONGESTION_STAGE ?= 5_1_grt
PICTURE := $(LAYOUT)/$(TOP).png
PICTURE_WIDTH ?= 440
PICTURE_THREADS ?= 3

.PHONY: picture
picture: $(LAYOUT)/$(PICTURE_STAGE).def $(LAYOUT)/$(CONGESTION_STAGE).def
	PICTURE_DEF=$(LAYOUT)/$(PICTURE_STAGE).def PICTURE_PNG=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(PICTURE_THREADS) -exit scripts/picture.tcl 2>&1 | grep -E "^picture:|^Error"
	$(PYTHON) scripts/floorplan_picture.py $(basename $(PICTURE)).shapes $(PICTURE) --width $(PICTURE_WIDTH)
	@rm -f $(basename $(PICTURE)).shapes
	CONGESTION_DEF=$(LAYOUT)/$(CONGESTION_STAGE).def CONGESTION_PNG=$(basename $(PICTURE))_congestion.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(PICTURE_THREADS) -exit scripts/congestion_picture.tcl 2>&1 \
	  | grep -E "^congestion:|^Total |^Error"

# cells of the layout by kind, at every stage, and the nets that inserted buffers serve
# BREAKDOWN_DEFS=tests/bad_input/cell_breakdown.def shows the check failing.
BREAKDOWN_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 5_2_hold
BREAKDOWN_DEFS ?= $(wildcard $(BREAKDOWN_STAGES:%=$(LAYOUT)/%.def)) $(LAYOUT)/6_final.def
BREAKDOWN_REPORT ?= $(LAYOUT)/cell_breakdown.rpt
BREAKDOWN_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAM_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

.PHONY: cell-breakdown
cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py --def $(BREAKDOWN_DEFS) --lef $(BREAKDOWN_LEFS) \
	  $(addprefix --synth ,$(wildcard $(NETLIST))) --report $(BREAKDOWN_REPORT) \
	  --cells $(basename $(BREAKDOWN_REPORT)).tsv

# sign-off power by kind of cell, from a sign-off run with power on the same layout
# POWER_CELLS=tests/bad_input/power_split_cells.tsv (another layout's cells) shows it failing.
POWER_SIGNOFF ?=
POWER_CELLS ?= $(basename $(BREAKDOWN_REPORT)).tsv

.PHONY: power-split
power-split: cell-breakdown
	@test -n "$(POWER_SIGNOFF)" || { echo "power_split: FAIL, name the sign-off run's folder in POWER_SIGNOFF"; exit 1; }
	$(PYTHON) scripts/power_split.py --signoff $(POWER_SIGNOFF) --cells $(POWER_CELLS) \
	  --report $(LAYOUT)/power_split.rpt

# floorplan and scan check on the placed design
# CHECK_SETTINGS=tests/bad_input/floorplan_utilization.settings shows it failing.
.PHONY: check-floorplan
check-floorplan: $(LAYOUT)/3_place.odb
	CHECK_DEF=$(LAYOUT)/3_place.def CHECK_SETTINGS=$(or $(CHECK_SETTINGS),$(LAYOUT)/2_floorplan.settings) \
	  CHECK_ROUTED_DEF=$(wildcard $(LAYOUT)/5_2_hold.def) \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^check|Error"

# shift-mode hold exceptions on the routed design
# SHIFT_EXCEPTIONS_SDC=tests/bad_input/shift_hold_exception.sdc shows the check failing.
SHIFT_EXCEPTIONS_SDC ?= constraints/crossings.sdc
.PHONY: check-shift-exceptions
SHIFT_EXCEPTIONS_DEF ?= $(LAYOUT)/6_final.def
check-shift-exceptions: $(SHIFT_EXCEPTIONS_DEF:.def=.odb)
	CHECK_DEF=$(SHIFT_EXCEPTIONS_DEF) CHECK_SDC=$(SHIFT_EXCEPTIONS_SDC) \
	  $(OPENROAD) -exit scripts/check_shift_exceptions.tcl 2>&1 | grep -E "^shift_exceptions|Error" \
	  | tee $(dir $(SHIFT_EXCEPTIONS_DEF))shift_exceptions.log
	grep -q "^shift_exceptions: PASS" $(dir $(SHIFT_EXCEPTIONS_DEF))shift_exceptions.log

# the flow as CI runs it
# CI routes in detail even where timing still misses, to go as far as the design allows.
.PHONY: ci-flow
ci-flow:
	$(MAKE) hold ROUTE_ANYWAY=1
	@violations=$$(cat $(LAYOUT)/route_drc.rpt $(LAYOUT)/hold_eco_drc.rpt 2>/dev/null | grep -c "violation type" || true); \
	  echo "layout: $$violations router violations"; test "$$violations" -eq 0
	scripts/listed_miss.sh check-floorplan $(MAKE) check-floorplan

.PHONY: clean-layout
clean-layout:
	rm -rf $(LAYOUT)

# project tests, the README's test command
.PHONY: test
test:
	tests/run_tests.sh

# equivalence of the last routed netlist with the RTL
.PHONY: equivalence
equivalence: $(LAYOUT)/5_2_hold.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT)/5_2_hold.v

# Controllers' testbench against a mutant of clock_ctrl.sv (por_n inverted at controller B's
# functional clear) that survived the top-level bench of release 1.1: it must fail on root B.
CLOCK_CTRL_MUTANT := tests/bad_input/func_clear_por_inverted.diff
.PHONY: mutant-check
mutant-check:
	$(PYTHON) scripts/eco_copy.py --out $(BUILD)/clock_ctrl_mutant $(CLOCK_CTRL_MUTANT)
	scripts/expect_fail.sh "controllers' testbench on the clock controller mutant" "^FAIL: .*root B" \
	  sh -c 'BUILD=$(BUILD) CLOCK_CTRL=$(BUILD)/clock_ctrl_mutant/rtl/clock_ctrl.sv tests/run_clock_ctrl.sh; status=$$?; \
	    grep "^FAIL: .*root B" $(BUILD)/tests/clock_ctrl_tb.log; exit $$status'

# Project checks of what the sign-off command does not measure, on the routed layout
.PHONY: project-checks
project-checks: finish
	scripts/listed_miss.sh check-floorplan $(MAKE) check-floorplan
	$(MAKE) check-clock-tree
	$(MAKE) check-vt-share
	$(MAKE) check-scan
	$(MAKE) check-clock-ctrl-netlist
	BUILD=$(BUILD) tests/run_clock_ctrl.sh
	$(MAKE) mutant-check
	$(MAKE) check-xprop
	$(MAKE) check-shift-exceptions
	$(MAKE) check-power-sources
	$(MAKE) equivalence
	$(MAKE) powerup-probe PROBE_NETLIST=$(SYNTH_NETLIST) PROBE_DIR=$(BUILD)/probe_synth
	$(MAKE) powerup-probe PROBE_NETLIST=$(LAYOUT)/6_final.v PROBE_DIR=$(BUILD)/probe_routed
	$(MAKE) powerup-probe-bad
	$(MAKE) trigger-sequence
	$(MAKE) views
	$(MAKE) -j3 views-check
	$(MAKE) pin-table

# Everything that sign-off reads, from a clean checkout, and the sign-off command itself: the
# layout to GDS with its pictures, then, side by side, the sign-off run and the project's own
# checks. SIGNOFF_FLAGS=--release makes the run a release run.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_LOG ?= $(BUILD)/signoff_run.log

.PHONY: signoff
signoff: finish picture
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@echo "signoff: signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS), log in $(SIGNOFF_LOG)"
	@start=$$(date +%s); \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	  if $(MAKE) --no-print-directory project-checks; then checks=0; else checks=$$?; fi; \
	  echo "signoff: project checks ended with exit $$checks after $$(( $$(date +%s) - start )) s; waiting for the sign-off run"; \
	  if wait $$run; then status=0; else status=$$?; fi; \
	  grep -E "^(PASS|FAIL|N/A|OPEN|ERROR) |^SIGNOFF" $(SIGNOFF_LOG) || true; \
	  echo "signoff: sign-off run ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$checks -eq 0 && test $$status -eq 0 && grep -q "^SIGNOFF PASS" $(SIGNOFF_LOG)

# The interface's table of cycles a move against read latency, from the bench's ratelat run
.PHONY: rate-table
rate-table:
	scripts/rate_table.sh | tee $(BUILD)/rate_table.txt

# Throughput and chain-step waits against the read latency and its spread, from a copy of
# the bench with runs/latency_spread_bench.diff (record: Throughput against the read latency)
.PHONY: latency-spread
latency-spread:
	@mkdir -p $(BUILD)
	scripts/latency_spread.sh > $(BUILD)/latency_spread.txt 2>&1; status=$$?; cat $(BUILD)/latency_spread.txt; exit $$status

# Pin table of the integration notes, from the abstract of make views. The notes include
# doc/integration_pins.rst, written with PIN_TABLE=doc/integration_pins.rst.
PIN_TABLE ?= $(VIEWS_DIR)/pin_table.rst
.PHONY: pin-table
pin-table: $(VIEWS_DIR)/$(TOP).lef
	$(PYTHON) scripts/pin_table.py $(VIEWS_DIR)/$(TOP).lef --notch-x 148.608 --notch-y 146.88 \
	  --source "make views, layout of commit $$(git rev-parse --short HEAD)" --out $(PIN_TABLE)
