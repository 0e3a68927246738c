source $::env(LEVEL_BUILD)/floorplan/grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M7 straps end the grid and carry its pins; a chip-level M8 grid feeds them from above.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $grid_m7_pitch -offset $grid_m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# The core M7 straps run over each partition and land on its M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hte_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
