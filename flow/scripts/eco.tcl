source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/clock.tcl
set reports $::env(WORK_DIR)/reports
file mkdir $reports
set work $::env(WORK_DIR)
set block [ord::get_db_block]
set findings {}

# TIMING ECO ON THE ROUTED DATABASE
# Repair on the placement or global route estimate left the partition's
# long macro nets and its wide select nets to the router, which ran them
# around the macros (setup -792 ps and 1,342 slew misses at sign-off). This
# stage times the routed wires, repairs slew, setup and hold against them,
# and routes again (see REROUTE).

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/rc.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# PARASITICS OF THE ROUTED WIRES
# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory, and the kept wires need them. The
# platform has one set of extraction rules, read for every corner.
proc read_routed_parasitics {database file} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$file \
    openroad -no_init -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach name [corner_names] {
    if {[llength [corner_names]] > 1} {
      read_spef -corner $name $file
    } else {
      read_spef $file
    }
  }
}
read_routed_parasitics $work/$::env(STAGE_INPUT).odb $work/eco_before.spef
report_stage_timing $reports/eco_before
tee -file $reports/eco_before_summary.rpt -append {report_check_types -max_slew -max_capacitance -violators}

# Each net's pins and their places, so that the nets whose pins change or
# move can be found after the repair.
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

# THRESHOLD VOLTAGE SWAP
# ECO_REROUTE = none swaps threshold voltage only (vt_swap.tcl), so every wire
# stays. After a full reroute the partition kept almost none of the repair's
# gain (-72.3 ps estimated, -481.5 ps on the new wires), and the router left 83
# violations. Cells with less than HOLD_MARGIN plus 10 ps of hold slack at
# their output stay LVT.
set reroute_mode [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "unset"}]
if {$reroute_mode ni {none all changed}} {
  error "ECO_REROUTE is $reroute_mode: none, all or changed"
}

source $::env(FLOW_DIR)/scripts/vt_swap.tcl

if {$reroute_mode eq "none"} {
  lassign [swap_to_slvt $block $work/eco_before.spef [expr {$::env(HOLD_MARGIN) + 10.0}]] swapped slvt logic
  set report [open $reports/eco_route_summary.rpt w]
  puts $report "reroute: none\ncells swapped to SLVT: $swapped\nSLVT cells: $slvt of $logic logic cells"
  close $report
  puts "cells swapped to SLVT: $swapped; SLVT $slvt of $logic"
  write_db $work/eco.odb
  report_stage_timing $reports/eco
  tee -file $reports/eco_summary.rpt -append {report_check_types -max_slew -max_capacitance -violators}
  report_clock_tree $reports/eco_clock.rpt
  exit
}

# REPAIR
repair_design
repair_timing -setup -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 85
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 85 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the routed neighbourhood stays as it was. A resized cell that
# stands fixed beside its pin may move for the legalizer and is fixed again.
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

# REROUTE
# ECO_REROUTE = all takes off every signal wire and routes the level again on
# new guides, as the global route stage does: with only the changed nets' wires
# taken off, a first run of this stage stopped on a net whose kept wire no
# longer reached its pins (checkConnectivity break, then a crash). The full
# reroute gives every net a new wire, so the timing that the repair was judged
# on moves (runs/closure.rst).
# ECO_REROUTE = changed takes off only the wires of nets whose pins changed or
# moved, with those of the nets of cells beside a new, resized or moved cell,
# whose pin access the new cell may block. The router leaves routed nets alone
# in its first passes, so the wires that the repair was timed on stay.
set after [net_signatures $block]
set changed [dict create]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set changed $name 1
  }
}
puts "nets changed by the ECO: [dict size $changed]"

proc bin_key {x y} {
  return "[expr {$x / 5000}],[expr {$y / 5000}]"
}
set bins [dict create]
set edited {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [bin_key [$box xMin] [$box yMin]] $inst
  set name [$inst getName]
  if {![dict exists $old_cells $name]
      || [dict get $old_cells $name] ne "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"} {
    lappend edited $inst
  }
}
set neighbours 0
if {$reroute_mode eq "changed"} {
  foreach inst $edited {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 500}]
    set y0 [expr {[$box yMin] - 500}]
    set x1 [expr {[$box xMax] + 500}]
    set y1 [expr {[$box yMax] + 500}]
    for {set bx [expr {$x0 / 5000 - 1}]} {$bx <= $x1 / 5000} {incr bx} {
      for {set by [expr {$y0 / 5000 - 1}]} {$by <= $y1 / 5000} {incr by} {
        if {![dict exists $bins "$bx,$by"]} {
          continue
        }
        foreach other [dict get $bins "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
              continue
            }
            if {![dict exists $changed [$net getName]]} {
              dict set changed [$net getName] 1
              incr neighbours
            }
          }
        }
      }
    }
  }
  set targets {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend targets $net
    }
  }
} else {
  set targets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend targets $net
    }
  }
}
puts "cells added, resized or moved: [llength $edited]; neighbouring nets: $neighbours"
set rerouted 0
foreach net $targets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  # Rerouted nets lose their non-default rule, which stopped the global
  # router on a clock net.
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
puts "reroute: $reroute_mode; nets whose wires were taken off: $rerouted"

# The incremental global route of the partition's changed nets had not ended
# after 20 minutes on one thread, so every net gets new guides, which the
# detailed router reads only for the nets without wires. Fifty rounds, as in
# the global route stage: with ten, the full reroute left 83 violations.
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  lappend findings "unrouted nets remain after the ECO"
}
set markers [detailed_route_num_drvs]
set report [open $reports/eco_route_summary.rpt w]
puts $report "nets changed by the ECO: [dict size $changed]\ncells added, resized or moved: [llength $edited]\nreroute: $reroute_mode\nnets rerouted: $rerouted"
puts $report "router violations: $markers"
close $report
puts "router violations after the ECO: $markers"

# The database is written before extraction, which drops the router's
# patches: written after it, the partition lost them all and sign-off's
# routing check read thousands of corner spacing markers (runs/closure.rst).
write_db $work/eco.odb

# TIMING ON THE NEW WIRES
read_routed_parasitics $work/eco.odb $work/eco_after.spef
report_stage_timing $reports/eco
tee -file $reports/eco_summary.rpt -append {report_check_types -max_slew -max_capacitance -violators}
report_clock_tree $reports/eco_clock.rpt

if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "[llength $findings] findings in the database after the ECO"
}
