source $::env(FLOW_DIR)/scripts/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins. The top reaches them with
# stacked vias from its mesh, so they cover the whole partition.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.18 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The M5 straps pass over the macros and drop onto their M4 supply bars.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(WORK_DIR)/pdn.odb
