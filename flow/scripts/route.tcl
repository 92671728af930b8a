source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(WORK_DIR)/reports
set findings {}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
# The partition's route held at six violations from the 15th pass to the 41st
# of 64, so the router stops at 20 passes.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(WORK_DIR)/route_maze.log \
  -droute_end_iter 20 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so check_antennas has nothing
# to find and no diode is inserted. The check runs to show that.
check_antennas -report_file $reports/route_antennas.rpt

if {![design_is_routed]} {
  lappend findings "unrouted nets remain"
}
# Violations left by the router are reported and the flow goes on to GDS,
# where the sign-off layout check judges them.
set markers [detailed_route_num_drvs]
set report [open $reports/route_summary.rpt w]
puts $report "router violations: $markers"
close $report
puts "router violations: $markers"

write_db $::env(WORK_DIR)/route.odb

if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "[llength $findings] findings in the routed database"
}
