source $::env(LEVEL_BUILD)/floorplan/grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset -extend_to_boundary

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
