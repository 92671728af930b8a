source $::env(FLOW_DIR)/scripts/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the top's own rows. M6 and M7 cross the whole
# block, partitions included. The M8 and M9 mesh carries each rail's bumps,
# which stand 50 um apart, so every strap of a rail lies under a bump row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# A partition's supply pins are its M5 straps. The M6 straps that cross it
# drop onto every one of them.
define_pdn_grid -name partition -macro -cells sbuf_bank -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M6}

# REGISTER FILES
# A register file is narrower than the core grid's M5 pitch, so it gets M5
# straps of its own, which reach the M6 straps crossing the spine's centre.
define_pdn_grid -name regfile -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

write_db $::env(WORK_DIR)/pdn.odb
