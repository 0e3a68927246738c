# CLOCK TREE
# The PLL clocks reach the partitions over an own trunk and H-tree; the tree builder serves the top's
# registers and SRAMs below its clock mux, and the hclk and scan clock nets.
export PRE_CTS_TCL = $(FLOW_DIR)/sabaean_hte/clock_tree.tcl
# Fast clock cells keep the insertion delay down; the skew limit stops the builder spending skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Delay before each partition's scan clock pin, in buffers (flow/sabaean_hte/clock_tree.tcl).
export SCAN_PARTITION_DELAY_STAGES = 6
export SCAN_PARTITION_DELAY_CELL = BUFx2_ASAP7_75t_R
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The repair after global routing works on both functional modes too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/modes.tcl
export SKIP_REPORT_METRICS = 1

# GDS
# The SRAM has an abstract only, so its cell stays empty in the merged GDS.
export ADDITIONAL_GDS = $(LEVEL_BUILD)/../hte_channel/final/hte_channel.gds
export GDS_ALLOW_EMPTY = fakeram.*
