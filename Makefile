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
UNIT_BENCHES := pc_control hte_channel hte_clk_mux top_core top_ctl cdc_bridge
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
cdc_bridge_TOP := tb_cdc_bridge
cdc_bridge_FILES := tests/unit/cdc_bridge/files.f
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

# DIRECTED RUNS OF THE TOP-LEVEL BENCH
# Runs of the sign-off bench that the sign-off run list leaves out, from one build. Each must end in BENCH PASS.
REGRESS_RUNS := shared staggered starve
REGRESS_BUILD := $(BUILD_DIR)/regress

.PHONY: regress
regress:
	@test -n "$(REGRESS_RUNS)" || { echo "regress: no runs listed"; exit 1; }
	rm -rf $(REGRESS_BUILD) && mkdir -p $(REGRESS_BUILD)
	$(PYTHON) -c 'import json; d = json.load(open("designs/sabaean_hte.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
		> $(REGRESS_BUILD)/files.f
	$(VERILATOR) $(UNIT_FLAGS) --top-module sabaean_hte_tb -f $(REGRESS_BUILD)/files.f \
		--Mdir $(REGRESS_BUILD)/obj -o tb > $(REGRESS_BUILD)/build.log 2>&1 || { tail -20 $(REGRESS_BUILD)/build.log; exit 1; }
	@failed=0; for run in $(REGRESS_RUNS); do \
		$(REGRESS_BUILD)/obj/tb +verilator+seed+1 +test=$$run > $(REGRESS_BUILD)/$$run.log 2>&1; \
		if grep -q "^BENCH PASS" $(REGRESS_BUILD)/$$run.log; then echo "regress $$run passed"; \
		else grep "BENCH FAIL" $(REGRESS_BUILD)/$$run.log | head -5; echo "regress $$run FAILED"; failed=1; fi; \
	done; exit $$failed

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

# TARGET CHECKS
# Flat timing across the levels and the targets that sign-off does not measure, on the routed levels and outside
# CI. Sign-off's own outputs can stand in for the flow's, for example
# FLAT_TOP_SPEF=build/signoff/sabaean_hte/parasitics/{corner}.spef, where {corner} becomes slow or fast.
TARGETS_BUILD := $(BUILD_DIR)/targets
TARGETS_JOBS := 3
FLAT_TOP_NETLIST ?= $(sabaean_hte_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(sabaean_hte_RESULTS)/6_final.spef
FLAT_BLOCK_NETLIST ?= $(hte_channel_RESULTS)/6_final.v
FLAT_BLOCK_SPEF ?= $(hte_channel_RESULTS)/6_final.spef
TOP_FINAL_DEF ?= $(sabaean_hte_BUILD)/final/sabaean_hte.def
PARTITION_FINAL_DEF ?= $(hte_channel_BUILD)/final/hte_channel.def
FLAT_CHECK = $(PYTHON) scripts/flat_check.py --tool "$(FLAT_TIMER)" --jobs $(TARGETS_JOBS)
TARGET_CHECK = $(PYTHON) scripts/targets.py --lef $(CELL_LEFS) $(SRAM_LEF)

.PHONY: flat targets targets-cases
flat:
	rm -rf $(TARGETS_BUILD)/flat && mkdir -p $(TARGETS_BUILD)/flat
	$(FLAT_CHECK) --out $(TARGETS_BUILD)/flat --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--block-netlist $(FLAT_BLOCK_NETLIST) --block-spef $(FLAT_BLOCK_SPEF) --max-unannotated 0 \
		> $(TARGETS_BUILD)/flat/summary.txt; \
	status=$$?; cat $(TARGETS_BUILD)/flat/summary.txt; exit $$status

# Skew and insertion are read from the last make flat, which must have read the same netlists.
targets:
	mkdir -p $(TARGETS_BUILD)
	$(TARGET_CHECK) --flat-figures $(TARGETS_BUILD)/flat/figures.txt \
		--partition-def $(PARTITION_FINAL_DEF) --partition-floorplan $(hte_channel_BUILD)/floorplan/floorplan.json \
		--partition-config $(FLOW_DIR)/hte_channel/config.mk --top-def $(TOP_FINAL_DEF) \
		--top-floorplan $(sabaean_hte_BUILD)/floorplan/floorplan.json --top-config $(FLOW_DIR)/sabaean_hte/config.mk \
		--top-netlist $(FLAT_TOP_NETLIST) --block-netlist $(FLAT_BLOCK_NETLIST) > $(TARGETS_BUILD)/targets.txt; \
	status=$$?; cat $(TARGETS_BUILD)/targets.txt; exit $$status

# Each bad case must fail for the reason that it was written for, and the good ones must pass.
TARGET_CASES := $(PROJECT_ROOT)/tests/cases
TARGET_CASES_BUILD := $(TARGETS_BUILD)/cases
# $(1) folder, $(2) top netlist, $(3) partition netlist, then further options
FLAT_CASE = $(FLAT_CHECK) --corners slow --out $(TARGET_CASES_BUILD)/$(1) --top-netlist $(TARGET_CASES)/flat_check/$(2) \
	--block-netlist $(TARGET_CASES)/flat_check/$(3) --top-spef $(TARGET_CASES)/flat_check/top.spef \
	--block-spef $(TARGET_CASES)/flat_check/channel.spef --sdc $(TARGET_CASES)/flat_check/{mode}.sdc \
	$(4) > $(TARGET_CASES_BUILD)/$(1).txt
# $(1) folder, then the options of the check
TARGET_CASE = $(TARGET_CHECK) $(2) > $(TARGET_CASES_BUILD)/$(1).txt
# $(1) case that must fail
PASSED = { echo "target check passed the bad case $(1)"; exit 1; }
# $(1) output, $(2) text that must be in it
EXPECT = grep -q "$(2)" $(TARGET_CASES_BUILD)/$(1).txt || { cat $(TARGET_CASES_BUILD)/$(1).txt; \
	echo "target check case $(1) failed without: $(2)"; exit 1; }

targets-cases: check-placed-cases
	rm -rf $(TARGET_CASES_BUILD) && mkdir -p $(TARGET_CASES_BUILD)
	$(call FLAT_CASE,flat_good,top.v,channel.v,--modes func_hi scan_shift) || \
		{ cat $(TARGET_CASES_BUILD)/flat_good.txt; exit 1; }
	$(call FLAT_CASE,flat_slow_tree,top.v,channel_slow_tree.v,--modes func_hi --only clock) && $(call PASSED,flat_slow_tree); \
	$(call EXPECT,flat_slow_tree,^miss: func_hi slow: insertion) && \
	$(call EXPECT,flat_slow_tree,^miss: func_hi slow: skew u_ch0) && \
	$(call EXPECT,flat_slow_tree,^miss: func_hi slow: skew all)
	$(call FLAT_CASE,flat_long_path,top_long_path.v,channel.v,--modes func_hi --only timing) && $(call PASSED,flat_long_path); \
	$(call EXPECT,flat_long_path,^miss: func_hi slow: setup slack)
	$(call FLAT_CASE,flat_partial_spef,top.v,channel.v,--modes func_hi --only timing --max-unannotated 0) && \
		$(call PASSED,flat_partial_spef); \
	$(call EXPECT,flat_partial_spef,^miss: func_hi slow: [0-9]* loaded nets without parasitics)
	$(call FLAT_CASE,flat_no_spef,top.v,channel.v,--modes func_hi --block-spef $(TARGET_CASES_BUILD)/absent.spef) && $(call PASSED,flat_no_spef); \
	$(call EXPECT,flat_no_spef,^miss: func_hi.slow: missing)
	$(call TARGET_CASE,clock_good,--only clock --flat-figures $(TARGET_CASES_BUILD)/flat_good/figures.txt \
		--top-netlist $(TARGET_CASES)/flat_check/top.v --block-netlist $(TARGET_CASES)/flat_check/channel.v --corners slow \
		--clock-modes func_hi) || \
		{ cat $(TARGET_CASES_BUILD)/clock_good.txt; exit 1; }
	$(call TARGET_CASE,clock_slow_tree,--only clock --flat-figures $(TARGET_CASES_BUILD)/flat_slow_tree/figures.txt \
		--top-netlist $(TARGET_CASES)/flat_check/top.v --block-netlist $(TARGET_CASES)/flat_check/channel_slow_tree.v \
		--corners slow --clock-modes func_hi) && $(call PASSED,clock_slow_tree); \
	$(call EXPECT,clock_slow_tree,^FAIL insertion func_hi slow) && \
	$(call EXPECT,clock_slow_tree,^FAIL skew in a partition func_hi slow) && \
	$(call EXPECT,clock_slow_tree,^FAIL skew across partitions and top func_hi slow)
	$(call TARGET_CASE,clock_other_netlist,--only clock --flat-figures $(TARGET_CASES_BUILD)/flat_good/figures.txt \
		--top-netlist $(TARGET_CASES)/flat_check/top.v --block-netlist $(TARGET_CASES)/flat_check/channel_slow_tree.v \
		--corners slow --clock-modes func_hi) && $(call PASSED,clock_other_netlist); \
	$(call EXPECT,clock_other_netlist,^FAIL skew and insertion: the flat figures come from other netlists)
	$(call TARGET_CASE,utilization_dense,--only utilization --partition-def $(TARGET_CASES)/check_placed/good.def \
		--partition-floorplan $(TARGET_CASES)/check_placed/dense_floorplan.json \
		--partition-config $(TARGET_CASES)/check_placed/good.mk) && $(call PASSED,utilization_dense); \
	$(call EXPECT,utilization_dense,^FAIL partition utilization: 62.6%)
	$(call TARGET_CASE,channels_wide,--only channels --top-def $(TARGET_CASES)/check_placed/top_wide_channel.def \
		--top-floorplan $(TARGET_CASES)/check_placed/top_channels_floorplan.json \
		--top-config $(TARGET_CASES)/check_placed/good.mk) && $(call PASSED,channels_wide); \
	$(call EXPECT,channels_wide,^FAIL plain channels: widest 13.00 um)
	$(call TARGET_CASE,slvt_good,--only slvt --top-netlist $(TARGET_CASES)/slvt_share/top.v \
		--block-netlist $(TARGET_CASES)/slvt_share/channel_mixed.v) || \
		{ cat $(TARGET_CASES_BUILD)/slvt_good.txt; exit 1; }
	$(call TARGET_CASE,slvt_fast_partition,--only slvt --top-netlist $(TARGET_CASES)/slvt_share/top.v \
		--block-netlist $(TARGET_CASES)/slvt_share/channel_fast.v) && $(call PASSED,slvt_fast_partition); \
	$(call EXPECT,slvt_fast_partition,^FAIL SLVT share hte_channel: 60.00%)
	$(call TARGET_CASE,slvt_fast_top,--only slvt --top-netlist $(TARGET_CASES)/slvt_share/top_fast.v \
		--block-netlist $(TARGET_CASES)/slvt_share/channel_mixed.v) && $(call PASSED,slvt_fast_top); \
	$(call EXPECT,slvt_fast_top,^FAIL SLVT share sabaean_hte (own cells): 50.00%) && \
	$(call EXPECT,slvt_fast_top,^PASS SLVT share sabaean_hte (engine): 33.33%)
	$(call TARGET_CASE,burst_good,--only latency --top-netlist $(TARGET_CASES)/burst_latency/top.v \
		--block-netlist $(TARGET_CASES)/burst_latency/channel.v) || \
		{ cat $(TARGET_CASES_BUILD)/burst_good.txt; exit 1; }
	$(call TARGET_CASE,burst_deep,--only latency --top-netlist $(TARGET_CASES)/burst_latency/top.v \
		--block-netlist $(TARGET_CASES)/burst_latency/channel_deep.v) && $(call PASSED,burst_deep); \
	$(call EXPECT,burst_deep,^FAIL read burst to merge buffer: 9 cycles)
	$(call TARGET_CASE,burst_open,--only latency --top-netlist $(TARGET_CASES)/burst_latency/top_open.v \
		--block-netlist $(TARGET_CASES)/burst_latency/channel.v) && $(call PASSED,burst_open); \
	$(call EXPECT,burst_open,reaches no merge buffer entry)
	@echo "targets-cases: every bad case fails and every good one passes"

include tools/sim.mk
include tools/equiv.mk
include tools/power.mk
include tests/power/power.mk
