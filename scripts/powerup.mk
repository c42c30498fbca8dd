# Power-up probe

BUILD ?= build
TOP ?= sorrento_ce

# Channel commands from a random power-up state, on a netlist
# PROBE_NETLIST=$(BUILD)/synth/$(TOP).v (release 1.0, without the enable's reset) shows it failing.
PROBE_NETLIST ?= $(BUILD)/eco/synth/$(TOP).v
PROBE_DIR ?= $(BUILD)/probe
PROBE_SEEDS ?= 100
PROBE_JOBS ?= 4

.PHONY: powerup-probe
powerup-probe:
	@PROBE_NETLIST=$(PROBE_NETLIST) PROBE_DIR=$(PROBE_DIR) PROBE_SEEDS=$(PROBE_SEEDS) \
	  PROBE_JOBS=$(PROBE_JOBS) PLATFORM_DIR=$(PLATFORM_DIR) tests/run_powerup_probe.sh
