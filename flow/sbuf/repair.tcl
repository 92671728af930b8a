source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/clock.tcl
set reports $::env(WORK_DIR)/reports
file mkdir $reports

# CONSTRAINTS AND WIRES
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}
estimate_parasitics -placement
report_stage_timing $reports/repair_before

# REPAIR
# On the placement estimate, as in the partition's tree stage: repair on the
# routed estimate reroutes every net it touches. Setup at the slow corner,
# hold at both, with the partition's slow and fast views. Cells that stand
# fixed beside their pins may grow, so they may move for the legalizer and
# are fixed again after it.
# Setup repair runs without gate cloning: on the top of ed7e704 its one clone
# was a clock gate of the host pipeline, made without its clock pin, which
# left 21 registers unclocked and scan chain 19 unknown at its output
# (runs/second_pass.rst). Every setup repair of the flow skips cloning.
repair_design
repair_timing -setup -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 80 -max_buffer_percent 60
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set fixed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    lappend fixed_cells $inst
  }
}
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports/repair
report_clock_tree $reports/repair_clock.rpt
write_db $::env(WORK_DIR)/repair.odb
