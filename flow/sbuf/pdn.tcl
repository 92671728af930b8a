source $::env(FLOW_DIR)/scripts/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the top's own rows: at 10.8 um the spine's clock
# feed cells read 3.8% of drop on their M1 and M2 rails between straps, so the
# straps stand 5.4 um apart. M6 and M7 cross the whole block, partitions
# included. Each rail's M9 straps lie under its bumps, which
# stand 50 um apart. M8 carries no signals, so its straps alternate every 3 um
# to spread a macro's current sideways to the nearest M9 strap of its rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# A partition's supply pins are its M5 straps, each one shape 110 um long and
# 0.12 um wide. The sign-off solver puts a partition's current at the middle
# of its pins, so with the core's M6 straps 21.6 um apart about half of it ran
# through the one strap nearest that middle (7.4% of drop). M6 straps 2.7 um
# apart over each partition take it off every pin near where it enters
# (runs/closure.rst, "Top supply drop at the partitions, traced").
define_pdn_grid -name partition -macro -cells sbuf_bank -voltage_domains CORE
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILES
# A register file is narrower than the core grid's M5 pitch, so it gets M5
# straps of its own. Each one draws about 9 mA from a 6 x 17 um area, which
# the core's single M6 pair and sparse M7 straps carried up to 160 mV off the
# rail, so its own M6 straps and an M7 pair take the current straight up to M8.
define_pdn_grid -name regfile -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 3.36 -offset 4.2
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.096 -pitch 8.0 -offset 3.5 -number_of_straps 1
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

write_db $::env(WORK_DIR)/pdn.odb
