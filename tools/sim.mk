# FOUR-STATE SIMULATION
# The reset check runs in the four-state simulator, so an unknown that two-state simulation would hide shows.
RESET_SIM_FILES := tests/reset/files.f
RESET_SIM_BUILD := $(BUILD_DIR)/reset

.PHONY: reset-sim reset-sim-bad
reset-sim:
	mkdir -p $(RESET_SIM_BUILD)
	$(SIM_EXE) sim -f $(RESET_SIM_FILES) --top reset_tb --seed 1 > $(RESET_SIM_BUILD)/run.log 2>&1 || \
		{ grep -v warning $(RESET_SIM_BUILD)/run.log | tail -20; exit 1; }
	grep -q "^1 passed, 0 failed" $(RESET_SIM_BUILD)/run.log

# The same check on DFI registers that never leave the unknown state must fail.
reset-sim-bad:
	rm -rf $(RESET_SIM_BUILD)/bad && mkdir -p $(RESET_SIM_BUILD)/bad
	sed -f tests/reset/stuck_valid.sed rtl/channel/ch_dfi_regs.sv > $(RESET_SIM_BUILD)/bad/ch_dfi_regs.sv
	! cmp -s rtl/channel/ch_dfi_regs.sv $(RESET_SIM_BUILD)/bad/ch_dfi_regs.sv
	sed "s#rtl/channel/ch_dfi_regs.sv#$(RESET_SIM_BUILD)/bad/ch_dfi_regs.sv#" $(RESET_SIM_FILES) > $(RESET_SIM_BUILD)/bad/files.f
	! $(SIM_EXE) sim -f $(RESET_SIM_BUILD)/bad/files.f --top reset_tb --seed 1 > $(RESET_SIM_BUILD)/bad/run.log 2>&1
	grep -q "FAIL .*a DFI valid output is unknown" $(RESET_SIM_BUILD)/bad/run.log

# BIN-SWITCH PULSE CHECK
BINSWITCH_FILES := tests/binswitch/files.f
BINSWITCH_BUILD := $(BUILD_DIR)/binswitch

.PHONY: binswitch binswitch-bad
binswitch:
	mkdir -p $(BINSWITCH_BUILD)
	$(SIM_EXE) sim -f $(BINSWITCH_FILES) --top binswitch_tb --seed 1 > $(BINSWITCH_BUILD)/run.log 2>&1 || \
		{ grep -v warning $(BINSWITCH_BUILD)/run.log | tail -20; exit 1; }
	grep "^mux \|passed" $(BINSWITCH_BUILD)/run.log

# A mux without its interlock must show a short pulse.
binswitch-bad:
	rm -rf $(BINSWITCH_BUILD)/bad && mkdir -p $(BINSWITCH_BUILD)/bad
	sed -f tests/binswitch/no_interlock.sed rtl/common/hte_clk_mux.sv > $(BINSWITCH_BUILD)/bad/hte_clk_mux.sv
	! cmp -s rtl/common/hte_clk_mux.sv $(BINSWITCH_BUILD)/bad/hte_clk_mux.sv
	sed "s#rtl/common/hte_clk_mux.sv#$(BINSWITCH_BUILD)/bad/hte_clk_mux.sv#" $(BINSWITCH_FILES) > $(BINSWITCH_BUILD)/bad/files.f
	! $(SIM_EXE) sim -f $(BINSWITCH_BUILD)/bad/files.f --top binswitch_tb --seed 1 > $(BINSWITCH_BUILD)/bad/run.log 2>&1
	grep -q "FAIL mux .* shorter than half a clk_hi period" $(BINSWITCH_BUILD)/bad/run.log
