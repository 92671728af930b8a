source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set reports $::env(WORK_DIR)/reports
file mkdir $reports

# PIN ACCESS
# The detailed router can stop on a pin of a cell that the ECO did not touch
# (DRT-1231, no access point), because a kept wire or a new neighbour closes
# every way in. Each named cell's data nets lose their wires and get new
# guides, and the route runs again.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

set report [open $reports/eco_access.rpt a]
# Names keep their escapes, as the router prints them.
foreach pin [regexp -all -inline {\S+} $::env(ACCESS_PINS)] {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts $report "$pin: wire of [$net getName] taken off"
    }
  }
}
close $report

global_route -end_incremental -congestion_report_file $reports/eco_access_congestion.rpt
# The database that the route reads next: eco.odb for the revision, fix_guides.odb for the
# base's repair on the routed top.
write_db $::env(WORK_DIR)/[expr {[info exists ::env(ACCESS_OUTPUT)] ? $::env(ACCESS_OUTPUT) : "eco"}].odb
