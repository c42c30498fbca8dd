# Equivalence of the ECO's netlists

# The routed ECO against the patched RTL, as for the released layout
.PHONY: eco-equivalence eco-equivalence-base
eco-equivalence: $(ECO_LAYOUT)/6_final.odb $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_LAYOUT)/6_final.v

# The released routed netlist against the patched RTL must differ, and only at the edits.
# It is compared with the routed ECO register by register: the points that differ must be
# pins of the edited cells, and with those pins cut free and driven alike the two must be
# equal.
ECO_POINTS_DIR = $(realpath $(BUILD))/eco/equiv_points
ECO_EDITED_PINS = $(shell sed -n 's/^reconnect \([^ ]*\) to .*/\1/p' $(ECO_LAYOUT)/eco_edits.txt)

define eco_points_job
	@mkdir -p $(ECO_POINTS_DIR)/$(1)/in
	@printf '%s\n' "input_paths: ['in/eco.v', 'in/base.v']" "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" "liberty_files: [$(EQUIV_LIBS)]" "registers: paired" \
	  "clock: [mclk, hclk, fclk, tclk]" "control_rule: off" "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" "threads: $(THREADS)" "budget_wall_s: 1800" > $(ECO_POINTS_DIR)/$(1)/job.yaml
endef

eco-equivalence-base: $(ECO_LAYOUT)/6_final.odb $(ECO_SYNTH)
	@test -n "$(ECO_EDITED_PINS)" || { echo "eco-equivalence-base: FAIL, no edited pins in $(ECO_LAYOUT)/eco_edits.txt"; exit 1; }
	@echo "eco-equivalence-base: the released routed netlist against the patched RTL"
	@if $(MAKE) --no-print-directory equiv BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" EQUIV_NETLIST=$(LAYOUT)/6_final.v \
	  EQUIV_DIR=$(realpath $(BUILD))/eco/equiv_base > $(ECO_DIR)/equiv_base.log 2>&1; then \
	  echo "eco-equivalence-base: FAIL, the released netlist equals the patched RTL"; exit 1; fi
	$(PYTHON) tools/eco_points.py $(ECO_DIR)/equiv_base/report.json --verdict NOT-EQUIVALENT
	@echo "eco-equivalence-base: the released and ECO routed netlists, register by register"
	@rm -rf $(ECO_POINTS_DIR)
	$(call eco_points_job,whole)
	@cp $(ECO_LAYOUT)/6_final.v $(ECO_POINTS_DIR)/whole/in/eco.v
	@cp $(LAYOUT)/6_final.v $(ECO_POINTS_DIR)/whole/in/base.v
	cd $(ECO_POINTS_DIR)/whole && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || test $$? -eq 1
	$(PYTHON) tools/eco_points.py $(ECO_POINTS_DIR)/whole/report.json --verdict NOT-EQUIVALENT \
	  --only $(sort $(patsubst %/,%,$(dir $(ECO_EDITED_PINS))))
	@echo "eco-equivalence-base: the same with the edited pins cut free"
	$(call eco_points_job,cut)
	$(PYTHON) scripts/cut_pins.py $(ECO_LAYOUT)/6_final.v $(ECO_POINTS_DIR)/cut/in/eco.v --top $(TOP) --pins $(ECO_EDITED_PINS)
	$(PYTHON) scripts/cut_pins.py $(LAYOUT)/6_final.v $(ECO_POINTS_DIR)/cut/in/base.v --top $(TOP) --pins $(ECO_EDITED_PINS)
	cd $(ECO_POINTS_DIR)/cut && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1
	$(PYTHON) tools/eco_points.py $(ECO_POINTS_DIR)/cut/report.json --verdict EQUIVALENT
	@echo "eco-equivalence-base: PASS, the released netlist differs from the patched RTL at the edited pins alone"
