# Power-up probe

BUILD ?= build
TOP ?= sorrento_ce

# Channel commands from a random power-up state, on a netlist
PROBE_NETLIST ?= $(BUILD)/synth/$(TOP).v
PROBE_DIR ?= $(BUILD)/probe
PROBE_SEEDS ?= 100
PROBE_JOBS ?= 4

.PHONY: powerup-probe
powerup-probe:
	@PROBE_NETLIST=$(PROBE_NETLIST) PROBE_DIR=$(PROBE_DIR) PROBE_SEEDS=$(PROBE_SEEDS) \
	  PROBE_JOBS=$(PROBE_JOBS) PLATFORM_DIR=$(PLATFORM_DIR) tests/run_powerup_probe.sh

# The probe on the RTL without the enable's power-up set, synthesized, which must fail
PROBE_BAD_DIR := $(BUILD)/probe_bad
PROBE_BAD_PATCH := tests/bad_input/func_enable_no_power_up.diff

.PHONY: powerup-probe-bad
powerup-probe-bad:
	$(PYTHON) scripts/eco_copy.py --out $(PROBE_BAD_DIR) $(PROBE_BAD_PATCH)
	$(MAKE) --no-print-directory synth BUILD=$(PROBE_BAD_DIR) RTL_FILES="$(RTL_FILES:%=$(PROBE_BAD_DIR)/%)"
	scripts/expect_fail.sh "synthesized netlist without the power-up set misses the power-up bound" \
	  "^probe: seeds run: [0-9]+, failed: [1-9][0-9]*, without a verdict: 0" \
	  $(MAKE) --no-print-directory powerup-probe PROBE_NETLIST=$(PROBE_BAD_DIR)/synth/$(TOP).v \
	  PROBE_DIR=$(PROBE_BAD_DIR)/probe
