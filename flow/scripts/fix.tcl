source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/clock.tcl
set reports $::env(WORK_DIR)/reports
file mkdir $reports
set work $::env(WORK_DIR)
set block [ord::get_db_block]

# HOLD AND ELECTRICAL REPAIR ON THE ROUTED TOP
# The repair stage repairs hold, slew and capacitance on the placement
# estimate, before the tree's wires and the long nets are routed. On the
# routed top of 2ffe7bc sign-off then read hold -27.8 ps at FF on 148
# endpoints (128 of them host_in_data inputs into the host bus first stage,
# whose registers arrive up to 64 ps after the port registers' mean) and 260
# pins over the slew limit (runs/closure.rst). This stage times
# the routed wires, repairs slew, capacitance and hold against them, and
# gives only the nets whose pins changed or moved new guides; the route that
# follows (fix_route.tcl) keeps every other wire, as the floorplan revision's
# ECO does. Setup is left to threshold voltage swaps before this stage and
# after the reroute (fix_route.tcl): setup repair spends cells on paths that
# the reroute then changes.

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# PARASITICS OF THE ROUTED WIRES
# Extraction in a session of its own, as in the ECO stage: it drops the
# router's patches from the database in memory. The placement estimate is
# made first and the extraction read over it: every net keeps its extracted
# wires, and a net that the repair changes is estimated again from its new
# pins. Without an estimate the repair times a changed net with no wire at
# all: on the top of 7c31b4f it put a BUFx2 on a 51 fF routed wire of
# u_bank1's return data and setup went from -50.3 ps to -363.2 ps after the
# reroute; with the estimate the same repair read -40.0 ps (runs/closure.rst).
estimate_parasitics -placement
exec env EXTRACT_DB=$work/$::env(STAGE_INPUT).odb EXTRACT_SPEF=$work/fix_before.spef \
  openroad -no_init -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
foreach name [corner_names] {
  if {[llength [corner_names]] > 1} {
    read_spef -corner $name $work/fix_before.spef
  } else {
    read_spef $work/fix_before.spef
  }
}
report_stage_timing $reports/fix_before
tee -file $reports/fix_before_summary.rpt -append {report_check_types -max_slew -max_capacitance -violators}

# Each net's pins and their places, and each cell's master and place.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
}

set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# REPAIR
# Clock nets are not touched: the tree and its arrivals stay as built.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
# Sign-off's extraction reads more slew than OpenROAD's: on the routed top
# of 2ffe7bc sign-off found 260 pins over the limit at SS and this
# extraction 32. The repair therefore keeps 20% of slew margin and 10% of
# capacitance margin. Long wires are not repeated again: a trial on that top
# with a length limit of 80 um put 564 buffers on 441 routed nets.
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 85 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the routed neighbourhood stays as it was.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM}} {
    continue
  }
  if {[dict exists $old_cells $name]
      && [lindex [split [dict get $old_cells $name] @] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst $status]
  } elseif {$status eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend held [list $inst $status]
  }
}
detailed_placement
foreach entry $held {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose
global_connect

# GUIDES
# The wires of every net whose pins changed or moved are taken off, and the
# incremental global route gives those nets new guides.
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    incr added
  } elseif {[dict get $old_cells $name] ne "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"} {
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt

set report [open $reports/fix_repair.rpt w]
puts $report "cells added: $added\ncells resized or moved: $changed\nnets routed again: $rerouted"
close $report
puts "cells added: $added; resized or moved: $changed; nets routed again: $rerouted"
write_db $work/fix_guides.odb
