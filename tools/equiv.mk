# EQUIVALENCE OF THE PLACED PARTITION
# The netlist of the CI flow, after global placement and scan stitching, against the RTL.
EQUIV_DIR = $(BUILD_DIR)/hte_channel/equiv
EQUIV_CLOCKS := clk_hi clk_lo scan_clk
EQUIV_BUDGET_S := 600
EQUIV_FLIP_PORT := cfg_ack

# LISTS FOR THE JOB FILE
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# $(1) netlist in in/, $(2) name of the run
EQUIV_JOB = sed -e 's|@TOP@|hte_channel|' -e 's|@NETLIST@|$(1)|' -e 's|@NAME@|$(2)|' \
	-e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS))|" -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	-e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(TOOLS_DIR)/equiv_job.yaml

.PHONY: equiv-hte_channel equiv-hte_channel-bad

# The checker refuses inputs in its working folder, so they lie one folder below it.
$(EQUIV_DIR)/inputs.done: $(BUILD_DIR)/hte_channel/global_place.done $(TOOLS_DIR)/equiv.mk $(TOOLS_DIR)/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top hte_channel $(addprefix --lib ,$(SLOW_LIBS)) -I $(PROJECT_ROOT)/rtl/common \
		--ignore-assertions --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found \
		-o $(EQUIV_DIR)/in/ref.v $(hte_channel_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(BUILD_DIR)/hte_channel/synth/stages $(EQUIV_DIR)/in/stages
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLACED_DEF=$(BUILD_DIR)/hte_channel/global_placed.def \
	NETLIST=$(EQUIV_DIR)/hte_channel.v COMPARED_NETLIST=$(EQUIV_DIR)/in/netlist.v \
	$(PNR_CMD) $(TOOLS_DIR)/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	touch $@

# Only exit 0 passes, since a real difference can also end as no answer.
equiv-hte_channel: $(EQUIV_DIR)/inputs.done
	$(call EQUIV_JOB,netlist.v,equiv) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep "Verdict" $(EQUIV_DIR)/run.log

# The same job on a copy with one port buffer turned into an inverter must end in a difference at that port.
equiv-hte_channel-bad: $(EQUIV_DIR)/inputs.done
	$(PYTHON) $(PROJECT_ROOT)/tests/cases/equiv/flip_gate.py --netlist $(EQUIV_DIR)/in/netlist.v \
		--port $(EQUIV_FLIP_PORT) --out $(EQUIV_DIR)/in/flipped.v
	$(call EQUIV_JOB,flipped.v,equiv_bad) > $(EQUIV_DIR)/job_bad.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job_bad.yaml > run_bad.log 2>&1; \
	  test $$? = 1 || { echo "a flipped gate did not end in a difference"; tail -5 $(EQUIV_DIR)/run_bad.log; exit 1; }
	grep "Found difference for PO: $(EQUIV_FLIP_PORT) " $(EQUIV_DIR)/run_bad.log || { echo "the difference is not at $(EQUIV_FLIP_PORT)"; exit 1; }
	grep "Verdict" $(EQUIV_DIR)/run_bad.log
