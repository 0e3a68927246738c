# ROUTED DEF FOR THE EXTRACTION
# Writes the routed database as DEF, which OpenROAD reads for tools/spef_extract.tcl: the two tools cannot
# read each other's databases.
read_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
