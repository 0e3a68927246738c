PROJECT_ROOT := $(abspath .)
BUILD_DIR := $(PROJECT_ROOT)/build
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF ?= signoff

include flow/flow.mk
include model/murphi/model.mk

.DEFAULT_GOAL := test

# UNIT BENCHES
# Each bench runs in Verilator from the repository root and fails on a non-zero exit.
UNIT_BENCHES := pc_control hte_channel hte_clk_mux top_core top_ctl
pc_control_TOP := tb_pc_control
pc_control_FILES := tests/unit/pc_control/files.f
hte_channel_TOP := tb_hte_channel
hte_channel_FILES := tests/unit/hte_channel/channel.f
hte_clk_mux_TOP := tb_hte_clk_mux
hte_clk_mux_FILES := tests/unit/hte_channel/clk_mux.f
top_core_TOP := tb_hte_top_core
top_core_FILES := tests/unit/top_core/files.f
top_ctl_TOP := tb_top_ctl
top_ctl_FILES := tests/unit/top_ctl/files.f
UNIT_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))

define UNIT_RULE
unit-$(1):
	rm -rf $(BUILD_DIR)/unit/$(1) && mkdir -p $(BUILD_DIR)/unit/$(1)
	$(VERILATOR) $(UNIT_FLAGS) --top-module $($(1)_TOP) -f $($(1)_FILES) \
		--Mdir $(BUILD_DIR)/unit/$(1)/obj -o tb > $(BUILD_DIR)/unit/$(1)/build.log 2>&1
	$(BUILD_DIR)/unit/$(1)/obj/tb +verilator+seed+1 > $(BUILD_DIR)/unit/$(1)/run.log 2>&1 || \
		{ tail -20 $(BUILD_DIR)/unit/$(1)/run.log; exit 1; }
	@echo "unit bench $(1) passed"
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call UNIT_RULE,$(bench))))

# MODEL AND SCRIPT TESTS
.PHONY: pytest
pytest:
	$(PYTHON) -m pytest -q model tests/scripts

# SIGN-OFF CHECKS OF THE SOURCES
# Each --only run gets its own folder, because a run empties its folder first.
.PHONY: bench-signoff early-signoff
bench-signoff:
	$(SIGNOFF) run signoff/sabaean_hte.toml --only lock,design,bench --out $(BUILD_DIR)/signoff-ci/bench

early-signoff: ci-place synth-sabaean_hte
	$(SIGNOFF) run signoff/hte_channel.toml --early $(BUILD_DIR)/hte_channel/global_placed.def \
		--out $(BUILD_DIR)/signoff-ci/hte_channel-early
	$(SIGNOFF) run signoff/sabaean_hte.toml --early $(BUILD_DIR)/sabaean_hte/synth/sabaean_hte.v \
		--out $(BUILD_DIR)/signoff-ci/sabaean_hte-early

# TEST COMMAND
.PHONY: test ci
test: pytest unit

ci:
	$(PYTHON) scripts/ci_suite.py

include tools/sim.mk
include tools/equiv.mk
