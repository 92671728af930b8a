source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/clock.tcl
set reports $::env(WORK_DIR)/reports
set work $::env(WORK_DIR)
set findings {}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE OF THE REPAIRED NETS
# The nets that fix.tcl took the wires off are routed on their new guides;
# the router keeps every other wire in its first pass. Twenty passes, as in
# the route stage.
detailed_route -output_drc $reports/fix_route_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  lappend findings "unrouted nets remain after the repair"
}
set markers [detailed_route_num_drvs]
set report [open $reports/fix_route_summary.rpt w]
puts $report "router violations: $markers"
close $report
puts "router violations after the repair: $markers"
# Written before extraction, which drops the router's patches.
write_db $work/fix.odb

# TIMING ON THE NEW WIRES
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
exec env EXTRACT_DB=$work/fix.odb EXTRACT_SPEF=$work/fix_after.spef \
  openroad -no_init -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
foreach name [corner_names] {
  if {[llength [corner_names]] > 1} {
    read_spef -corner $name $work/fix_after.spef
  } else {
    read_spef $work/fix_after.spef
  }
}
report_stage_timing $reports/fix
tee -file $reports/fix_summary.rpt -append {report_check_types -max_slew -max_capacitance -violators}
report_clock_tree $reports/fix_clock.rpt

# SETUP ON THE NEW WIRES
# Nets that the repair routed again can run longer than the wires they
# replace where the spine is crowded: on the top of 5b19459, 43 of them grew
# by more than 5 fF and setup went from -50.3 ps to -337.3 ps. The cells of
# the failing paths are therefore swapped to SLVT once more on this
# extraction, and every wire stays.
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
lassign [swap_to_slvt [ord::get_db_block] $work/fix_after.spef [expr {$::env(HOLD_MARGIN) + 10.0}]] \
  swapped slvt logic
set report [open $reports/fix_swap_summary.rpt w]
puts $report "cells swapped to SLVT: $swapped\nSLVT cells: $slvt of $logic logic cells"
close $report
puts "cells swapped to SLVT after the reroute: $swapped; SLVT $slvt of $logic"
write_db $work/fix.odb
report_stage_timing $reports/fix_swap
tee -file $reports/fix_swap_summary.rpt -append {report_check_types -max_slew -max_capacitance -violators}

if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "[llength $findings] findings in the database after the repair"
}
