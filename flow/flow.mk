# LOCATIONS
PROJECT_ROOT := $(abspath .)
FLOW_DIR := $(PROJECT_ROOT)/flow
TOOLS_DIR := $(PROJECT_ROOT)/tools
BUILD_DIR := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
STAMP = $(PYTHON) $(FLOW_DIR)/stamp.py

# Thread counts are pinned so that every run repeats exactly.
NUM_CORES := 8

include $(TOOLS_DIR)/tools.mk

# LIBRARIES
VT_TAGS := R L SL
SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Flops without a scan twin stay out of every netlist and every repair.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*
SYNTH_DONT_USE := $(DONT_USE_COMMON) SDF* ICGx*DC*
FLOW_DONT_USE := $(DONT_USE_COMMON) ICG*

# First stages of synchronizers stay off the chains.
SCAN_EXCLUDE := sync_stage1

# SOURCES
RTL_COMMON = $(PROJECT_ROOT)/rtl/common/hte_pkg.sv $(filter-out %/hte_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))
hte_channel_RTL ?= $(RTL_COMMON) $(sort $(wildcard $(PROJECT_ROOT)/rtl/channel/*.sv))
sabaean_hte_RTL ?= $(RTL_COMMON) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
hte_channel_SDC ?= $(PROJECT_ROOT)/constraints/hte_channel/flow.sdc
sabaean_hte_SDC ?= $(PROJECT_ROOT)/constraints/sabaean_hte/flow.sdc

# PARTITION VIEWS
# Each mode's file and the clock whose arcs it gives; the first gives all others.
VIEW_MODES := func_hi:clk_hi func_lo:clk_lo scan_views:scan_clk
VIEW_CORNERS := slow typical fast

# PARTITION VIEWS FOR THE TOP
PARTITION_ABSTRACT := $(BUILD_DIR)/hte_channel/abstract
sabaean_hte_MACRO_LIBS = $(SRAM_LIB) $(PARTITION_ABSTRACT)/hte_channel_slow.lib
sabaean_hte_LEFS = $(SRAM_LEF) $(PARTITION_ABSTRACT)/hte_channel.lef
sabaean_hte_FLOORPLAN_INPUTS = $(BUILD_DIR)/hte_channel/floorplan/floorplan.json
sabaean_hte_FLOORPLAN_ARGS = --partition $(sabaean_hte_FLOORPLAN_INPUTS)
hte_channel_MACRO_LIBS =
hte_channel_LEFS =
hte_channel_FLOORPLAN_INPUTS = $(TOP_SIZE)/sabaean_hte.v
hte_channel_FLOORPLAN_ARGS = --top-netlist $(hte_channel_FLOORPLAN_INPUTS)
# The routed ECO runs at both levels. At the top it takes about 25 minutes, half of it in rounds on slew
# limits that it then undoes.
hte_channel_ROUTED_ECO = 1
sabaean_hte_ROUTED_ECO = 1
# Setup and hold slack, in ps, that the top's routed ECO aims for.
sabaean_hte_ROUTED_SETUP_MARGIN = 20
sabaean_hte_ROUTED_HOLD_MARGIN = 10
# The second routed ECO times the top on parasitics extracted as sign-off extracts them
# (tools/spef_extract.tcl, tools/spef_eco_stage.tcl): rounds of repair, each followed by a fresh extraction,
# and the slack it aims for in ps (tools/README.rst, Second routed ECO). Hold is mended by delay buffers
# before the ends that miss, each worth about HOLD_STEP ps at the fast corner.
sabaean_hte_SPEF_ECO_ROUNDS = 1
sabaean_hte_SPEF_ECO_SETUP_MARGIN = 5
sabaean_hte_SPEF_ECO_HOLD_MARGIN = 3
sabaean_hte_SPEF_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
sabaean_hte_SPEF_ECO_HOLD_STEP = 10
hte_channel_CTS_SCRIPTS = $(FLOW_DIR)/scripts/clock_mux.tcl
sabaean_hte_CTS_SCRIPTS = $(FLOW_DIR)/sabaean_hte/clock_tree.tcl $(FLOW_DIR)/scripts/clock_mux.tcl

# TOP SIZE FOR THE PARTITION'S BOX
# The partition's box is chosen for the whole outline, so the top is first synthesized around a
# black-box partition, for its area alone.
TOP_SIZE := $(BUILD_DIR)/sabaean_hte/size
TOP_SIZE_RTL = $(sabaean_hte_RTL) $(PROJECT_ROOT)/rtl/channel/hte_channel.sv

# The top's cells keep their unit's path, for its placement region.
hte_channel_UNIT_PATHS = 0
sabaean_hte_UNIT_PATHS = 1

.PHONY: FORCE
FORCE:

# SECOND ROUTED ECO, ON SIGN-OFF'S PARASITICS
# $(1) level. Each round writes the routed DEF, extracts it in OpenROAD and repairs on that SPEF;
# a last extraction then reports the timing that the fill and final stages inherit (5_2_spef_eco_check.log).
define SPEF_ECO
$($(1)_ORFS) run RUN_SCRIPT=$(TOOLS_DIR)/def_stage.tcl RUN_LOG_NAME_STEM=5_2_def
for round in $(shell seq 1 $($(1)_SPEF_ECO_ROUNDS)) check; do \
	  SPEF_LEFS="$(TECH_LEF) $(CELL_LEFS) $($(1)_LEFS)" SPEF_DEF=$($(1)_RESULTS)/5_2_route.def \
	  SPEF_OUT=$($(1)_RESULTS)/5_2_route.spef SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit $(TOOLS_DIR)/spef_extract.tcl \
	    > $($(1)_BUILD)/orfs/logs/asap7/$(1)/base/5_2_spef_$$round.log 2>&1 || exit 1; \
	  $($(1)_ORFS) run RUN_SCRIPT=$(TOOLS_DIR)/spef_eco_stage.tcl RUN_LOG_NAME_STEM=5_2_spef_eco_$$round \
	    ECO_SPEF=$($(1)_RESULTS)/5_2_route.spef ECO_REPAIR=$$([ $$round = check ] && echo 0 || echo 1) \
	    ECO_SETUP_MARGIN=$($(1)_SPEF_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$($(1)_SPEF_ECO_HOLD_MARGIN) \
	    ECO_HOLD_CELL=$($(1)_SPEF_ECO_HOLD_CELL) ECO_HOLD_STEP=$($(1)_SPEF_ECO_HOLD_STEP) || exit 1; \
	done
endef

# STAGES OF ONE LEVEL
# $(1) level
define LEVEL_RULES
$(1)_BUILD := $(BUILD_DIR)/$(1)
$(1)_RESULTS := $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
	PROJECT_ROOT=$(PROJECT_ROOT) FLOW_DIR=$(FLOW_DIR) LEVEL_BUILD=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SDC_FILE=$$($(1)_SDC) LEVEL_SDC_FILE=$$($(1)_SDC) \
	LEVEL_SDC_HI_FILE=$(PROJECT_ROOT)/constraints/$(1)/func_hi.sdc LEVEL_SDC_LO_FILE=$(PROJECT_ROOT)/constraints/$(1)/func_lo.sdc \
	LEVEL_SDC_SHIFT_FILE=$(PROJECT_ROOT)/constraints/$(1)/scan_shift.sdc \
	SCAN_EXCLUDE="$(SCAN_EXCLUDE)" \
	-o $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/synth.done
floorplan-$(1): $(BUILD_DIR)/$(1)/floorplan.done
place-$(1): $(BUILD_DIR)/$(1)/place.done
abstract-$(1): $(BUILD_DIR)/$(1)/abstract.done

$(BUILD_DIR)/$(1)/keys/synth.key: FORCE
	@$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) $$(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(PROJECT_ROOT)/constraints/$(1)/*.sdc) \
		$(TOOLS_DIR)/synth.tcl $(FLOW_DIR)/scripts/check_sdc.tcl $$($(1)_MACRO_LIBS) \
		"=$(SYNTH_DONT_USE)" "=$(SLOW_LIBS)" "=$$($(1)_UNIT_PATHS)"

$(BUILD_DIR)/$(1)/synth.done: $(BUILD_DIR)/$(1)/keys/synth.key
	rm -rf $$($(1)_BUILD)/synth && mkdir -p $$($(1)_BUILD)/synth $$($(1)_RESULTS)
	DESIGN_NAME=$(1) NUM_CORES=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	SYNTH_UNIT_PATHS=$$($(1)_UNIT_PATHS) \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $$($(1)_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_INCLUDE_DIR=$(PROJECT_ROOT)/rtl/common SYNTH_RTL_FILES="$$($(1)_RTL)" \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff DESIGN_DIR=$(PROJECT_ROOT)/constraints \
	SYNTH_OUT_DIR=$$($(1)_BUILD)/synth SYNTH_NETLIST=$$($(1)_BUILD)/synth/$(1).v \
	$(SYNTH_CMD) > $$($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1)
	cmp -s $$($(1)_BUILD)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v || cp $$($(1)_BUILD)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$($(1)_SDC)" > $$($(1)_BUILD)/synth/flow.sdc
	cmp -s $$($(1)_BUILD)/synth/flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc || cp $$($(1)_BUILD)/synth/flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	for sdc in $$(sort $$(wildcard $(PROJECT_ROOT)/constraints/$(1)/func_*.sdc $(PROJECT_ROOT)/constraints/$(1)/scan_*.sdc) $$($(1)_SDC)); do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_$$$$(basename $$$$sdc .sdc) \
	    CHECK_SDC=$$$$sdc || exit 1; \
	done
	touch $$@

# The floorplan and every later stage follow the synthesized netlist's content, so that an RTL edit which
# synthesis does not see (a simulation check) leaves the layout as it is.
$(BUILD_DIR)/$(1)/keys/floorplan.key: FORCE | $(BUILD_DIR)/$(1)/synth.done
	@$(STAMP) $$@ $$($(1)_BUILD)/synth/$(1).v $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/$(1)/pdn.tcl \
		$(FLOW_DIR)/scripts/post_floorplan.tcl $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/regions.tcl \
		$(FLOW_DIR)/scripts/check_floorplan.tcl $$($(1)_FLOORPLAN_INPUTS) \
		"=$(FLOW_DONT_USE)" "=$(SCAN_EXCLUDE)"

$(BUILD_DIR)/$(1)/floorplan.done: $(BUILD_DIR)/$(1)/keys/floorplan.key | $(BUILD_DIR)/$(1)/synth.done
	$(PYTHON) $(FLOW_DIR)/floorplan.py --level $(1) --netlist $$($(1)_BUILD)/synth/$(1).v \
		--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $$($(1)_LEFS) --scan-exclude $(SCAN_EXCLUDE) \
		--out $$($(1)_BUILD)/floorplan $$($(1)_FLOORPLAN_ARGS)
	$$($(1)_ORFS) do-floorplan
	touch $$@

$(BUILD_DIR)/$(1)/keys/place.key: FORCE
	@$(STAMP) $$@ $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/scripts/scan_stitch.tcl \
		$(FLOW_DIR)/scripts/check_placed.tcl $(FLOW_DIR)/scripts/write_placed.tcl

$(BUILD_DIR)/$(1)/global_place.done: $(BUILD_DIR)/$(1)/floorplan.done $(BUILD_DIR)/$(1)/keys/place.key
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $$($(1)_RESULTS)/3_3_place_gp.def $$($(1)_BUILD)/global_placed.def
	touch $$@

$(BUILD_DIR)/$(1)/place.done: $(BUILD_DIR)/$(1)/global_place.done
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $$($(1)_RESULTS)/3_place.def $$($(1)_BUILD)/placed.def
	touch $$@

# The repairs from the clock tree on read every mode's constraints, so these stages follow them too.
$(1)_MODE_SDC = $$(sort $$(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(PROJECT_ROOT)/constraints/$(1)/*.sdc))

$(BUILD_DIR)/$(1)/keys/cts.key: FORCE
	@$(STAMP) $$@ $(FLOW_DIR)/$(1)/route.mk $(FLOW_DIR)/scripts/pre_cts.tcl $(FLOW_DIR)/scripts/post_cts.tcl \
		$(FLOW_DIR)/scripts/modes.tcl $$($(1)_MODE_SDC) \
		$$($(1)_CTS_SCRIPTS)

$(BUILD_DIR)/$(1)/cts.done: $(BUILD_DIR)/$(1)/place.done $(BUILD_DIR)/$(1)/keys/cts.key
	$$($(1)_ORFS) do-cts
	touch $$@

$(BUILD_DIR)/$(1)/keys/route.key: FORCE
	@$(STAMP) $$@ $(FLOW_DIR)/$(1)/route.mk $(FLOW_DIR)/scripts/modes.tcl $(TOOLS_DIR)/routed_eco.tcl \
		$(TOOLS_DIR)/eco_stage.tcl $$($(1)_MODE_SDC) "=$$($(1)_ROUTED_ECO)$$(if $$($(1)_ROUTED_SETUP_MARGIN), margin $$($(1)_ROUTED_SETUP_MARGIN))$$(if $$($(1)_ROUTED_HOLD_MARGIN), hold $$($(1)_ROUTED_HOLD_MARGIN))" \
		$$(if $$($(1)_SPEF_ECO_ROUNDS),$(TOOLS_DIR)/def_stage.tcl $(TOOLS_DIR)/eco_modes.tcl $(TOOLS_DIR)/spef_extract.tcl $(TOOLS_DIR)/spef_eco_stage.tcl $(TOOLS_DIR)/eco_trim.tcl \
		  "=spef rounds $$($(1)_SPEF_ECO_ROUNDS) setup $$($(1)_SPEF_ECO_SETUP_MARGIN) hold $$($(1)_SPEF_ECO_HOLD_MARGIN) $$($(1)_SPEF_ECO_HOLD_CELL) $$($(1)_SPEF_ECO_HOLD_STEP)") \
		$$($(1)_ROUTE_SCRIPTS)

$(BUILD_DIR)/$(1)/global_route.done: $(BUILD_DIR)/$(1)/cts.done $(BUILD_DIR)/$(1)/keys/route.key
	$$($(1)_ORFS) do-5_1_grt
	touch $$@

# The routed ECO runs as a stage of its own between detailed routing and the fill cells.
$(BUILD_DIR)/$(1)/route.done: $(BUILD_DIR)/$(1)/global_route.done
	$$($(1)_ORFS) do-5_2_route
	cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_unrepaired.odb
	if [ "$$($(1)_ROUTED_ECO)" = 1 ]; then \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(TOOLS_DIR)/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_eco \
	    ROUTED_SETUP_MARGIN=$$($(1)_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$$($(1)_ROUTED_HOLD_MARGIN); \
	fi
	$$(if $$($(1)_SPEF_ECO_ROUNDS),$$(call SPEF_ECO,$(1)))
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# The final database, its DEF and the merged GDS, under the names that sign-off reads.
$(BUILD_DIR)/$(1)/final.done: $(BUILD_DIR)/$(1)/route.done
	$$($(1)_ORFS) do-finish do-gds
	mkdir -p $$($(1)_BUILD)/final
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final/$(1).def
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/final/$(1).gds
	touch $$@

.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/cts.done
global-route-$(1): $(BUILD_DIR)/$(1)/global_route.done
route-$(1): $(BUILD_DIR)/$(1)/route.done
final-$(1): $(BUILD_DIR)/$(1)/final.done

.PHONY: check-placed-$(1)
check-placed-$(1): $(BUILD_DIR)/$(1)/place.done
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_placed.py --def $$($(1)_BUILD)/placed.def \
		--floorplan $$($(1)_BUILD)/floorplan/floorplan.json --config $(FLOW_DIR)/$(1)/config.mk

$(BUILD_DIR)/$(1)/keys/abstract.key: FORCE
	@$(STAMP) $$@ $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/merge_views.py \
		$$(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(PROJECT_ROOT)/constraints/$(1)/*.sdc) "=$(VIEW_MODES)"

# A view carries the arcs of its mode's clock only, so each corner's view is merged from one session a mode.
$(BUILD_DIR)/$(1)/abstract.done: $(BUILD_DIR)/$(1)/final.done $(BUILD_DIR)/$(1)/keys/abstract.key
	rm -rf $$($(1)_BUILD)/abstract && mkdir -p $$($(1)_BUILD)/abstract/modes
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    $$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$${corner}_$$$${mode%%:*} \
	      CORNERS=$$$$corner ABSTRACT_SDC=$(PROJECT_ROOT)/constraints/$(1)/$$$${mode%%:*}.sdc \
	      ABSTRACT_OUT=$$($(1)_BUILD)/abstract/modes/$$$${corner}_$$$${mode%%:*}.lib \
	      ABSTRACT_LEF=$$$$([ $$$$corner-$$$$mode = $(firstword $(VIEW_CORNERS))-$(firstword $(VIEW_MODES)) ] && echo $$($(1)_BUILD)/abstract/$(1).lef) \
	      > /dev/null || exit 1; \
	  done; \
	  $(PYTHON) $(FLOW_DIR)/merge_views.py --base $$($(1)_BUILD)/abstract/modes/$$$${corner}_$(firstword $(subst :, ,$(firstword $(VIEW_MODES)))).lib \
	    --extra $$(foreach mode,$$(wordlist 2,9,$(VIEW_MODES)),$$($(1)_BUILD)/abstract/modes/$$$${corner}_$$(word 1,$$(subst :, ,$$(mode))).lib:$$(word 2,$$(subst :, ,$$(mode)))) \
	    --library $(1)_$$$$corner --out $$($(1)_BUILD)/abstract/$(1)_$$$$corner.lib || exit 1; \
	done
	touch $$@

endef

$(eval $(call LEVEL_RULES,hte_channel))
$(eval $(call LEVEL_RULES,sabaean_hte))

# The top reads the partition's views and floorplan.
$(BUILD_DIR)/sabaean_hte/keys/synth.key $(BUILD_DIR)/sabaean_hte/keys/floorplan.key: $(BUILD_DIR)/hte_channel/abstract.done

# The partition's floorplan reads the top's size.
$(BUILD_DIR)/hte_channel/keys/floorplan.key: $(BUILD_DIR)/sabaean_hte/size.done

$(BUILD_DIR)/sabaean_hte/keys/size.key: FORCE
	@$(STAMP) $@ $(TOP_SIZE_RTL) $(sabaean_hte_SDC) $(wildcard $(PROJECT_ROOT)/constraints/*.sdc $(PROJECT_ROOT)/constraints/sabaean_hte/*.sdc) \
		$(TOOLS_DIR)/synth.tcl $(SRAM_LIB) "=$(SYNTH_DONT_USE)" "=$(SLOW_LIBS)" "=$(sabaean_hte_UNIT_PATHS)"

$(BUILD_DIR)/sabaean_hte/size.done: $(BUILD_DIR)/sabaean_hte/keys/size.key
	rm -rf $(TOP_SIZE) && mkdir -p $(TOP_SIZE)
	DESIGN_NAME=sabaean_hte NUM_CORES=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	SYNTH_UNIT_PATHS=$(sabaean_hte_UNIT_PATHS) SYNTH_BLACKBOXES=hte_channel \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_INCLUDE_DIR=$(PROJECT_ROOT)/rtl/common SYNTH_RTL_FILES="$(TOP_SIZE_RTL)" \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_SDC=$(sabaean_hte_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT_DIR=$(TOP_SIZE) SYNTH_NETLIST=$(TOP_SIZE)/sabaean_hte.v \
	$(SYNTH_CMD) > $(TOP_SIZE)/synth.log 2>&1 || (tail -20 $(TOP_SIZE)/synth.log; exit 1)
	touch $@

# LAYOUT PICTURE
# OpenROAD draws the routed top from its DEF, with the signal wiring of the upper layers.
OPENROAD ?= openroad
LAYOUT_PICTURE := $(PROJECT_ROOT)/doc/layout_routed.png
.PHONY: picture
picture: $(BUILD_DIR)/sabaean_hte/final.done
	rm -f $(sabaean_hte_BUILD)/layout_routed.png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION_ABSTRACT)/hte_channel.lef" \
	PICTURE_DEF=$(sabaean_hte_BUILD)/final/sabaean_hte.def PICTURE_WIDTH=1400 PICTURE_OUT=$(sabaean_hte_BUILD)/layout_routed.png \
	$(OPENROAD) -exit -no_init $(FLOW_DIR)/scripts/picture.tcl > $(sabaean_hte_BUILD)/picture.log 2>&1
	test -s $(sabaean_hte_BUILD)/layout_routed.png || { tail -5 $(sabaean_hte_BUILD)/picture.log; exit 1; }
	cp $(sabaean_hte_BUILD)/layout_routed.png $(LAYOUT_PICTURE)

# CONTINUOUS INTEGRATION
# The partition through global placement, held to the floorplan and scan targets.
CHECK_CASES := $(PROJECT_ROOT)/tests/cases/check_placed
.PHONY: ci-place check-placed-cases
ci-place: $(BUILD_DIR)/hte_channel/global_place.done check-placed-cases
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_placed.py --def $(hte_channel_BUILD)/global_placed.def \
		--floorplan $(hte_channel_BUILD)/floorplan/floorplan.json --config $(FLOW_DIR)/hte_channel/config.mk

# Each bad case must fail, for the reason that it was written for.
check-placed-cases:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_placed.py --def $(CHECK_CASES)/good.def \
		--floorplan $(CHECK_CASES)/floorplan.json --config $(CHECK_CASES)/good.mk > /dev/null
	for case in dfi_north:"pin sides" broken_chain:"chains" grid_m7:"layers:"; do \
	  ! $(PYTHON) $(PROJECT_ROOT)/scripts/check_placed.py --def $(CHECK_CASES)/$${case%%:*}.def \
	    --floorplan $(CHECK_CASES)/floorplan.json --config $(CHECK_CASES)/good.mk | grep "^FAIL $${case#*:}" > /dev/null && \
	  { echo "check_placed passed the bad case $${case%%:*}"; exit 1; }; \
	done; \
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_placed.py --def $(CHECK_CASES)/good.def \
	  --floorplan $(CHECK_CASES)/floorplan.json --config $(CHECK_CASES)/layers_m7.mk | grep "^FAIL routing layers" > /dev/null && \
	  { echo "check_placed passed the bad setting layers_m7"; exit 1; }; \
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_placed.py --def $(CHECK_CASES)/top_long.def \
	  --floorplan $(CHECK_CASES)/top_floorplan.json --config $(CHECK_CASES)/good.mk | grep "^FAIL outline ratio" > /dev/null && \
	  { echo "check_placed passed the bad outline top_long"; exit 1; }; \
	echo "check_placed: every bad case fails"
