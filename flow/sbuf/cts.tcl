source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set reports $::env(WORK_DIR)/reports
file mkdir $reports

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 to
# M7, whose resistance is near 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the fakeregfiles and the partitions on a macro tree
# of their own, far from the registers' arrival. They are hung on the register
# tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    set pins {wclk rclk}
  } elseif {$master eq "sbuf_bank"} {
    set pins {core_clk}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ROOT BUFFERS
# Each clock port drives one strong buffer, and the tree is built below that
# buffer and below every clock gate, by naming those nets. The tree builder
# moves the buffer to the middle of its sinks and repeats the wire from the
# port.
set root_nets {}
foreach clock {core_clk smp_clk apb_clk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, 2.0), [ord::dbu_to_microns [$die xMax]] - 4.0)}]
  set y [expr {min(max($y, 2.0), [ord::dbu_to_microns [$die yMax]] - 2.0)}]
  insert_buffer -net $clock -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${clock}_root -net_name ${clock}_tree
  set root [$block findInst [get_name [lindex [get_cells ${clock}_root*] 0]]]
  lappend root_nets [[[$root findITerm Y] getNet] getName]
}
# The tree builder looks the nets up by name, and names with escaped brackets
# are not found, so each gated net is renamed after its gate's index.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename gated_clock_[llength $gates]
    lappend gates $inst
    lappend root_nets [$net getName]
  }
}
detailed_placement

# TREE
# The global router keeps a clock net on the clock layers only when no
# register hangs on it, so every leaf net runs on M2 and M3, at about
# 85 ohm/um once extracted. Leaves are kept to ten sinks within 12 um. Nets
# of 200 sinks or fewer are not clustered, and their H-tree stops once a
# branch has fewer sinks than the buffers' fanout limit, which is set to
# eight for the build alone. See the partition's tree stage.
set_max_fanout 8 [current_design]
clock_tree_synthesis -clk_nets $root_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 10 \
  -sink_clustering_max_diameter 12 -distance_between_buffers 80 -repair_clock_nets
set_max_fanout 100000 [current_design]

# CLONED CLOCK GATES
# The tree builder clones a clock gate whose registers lie far apart, and
# leaves the clone's clock pin without a driver, which left 21 host pipeline
# registers unclocked in two builds. Each clone takes its original's clock net
# here and is hung with the other gates below.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net ne "NULL" && ([llength [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]] > 0
                         || [llength [$net getBTerms]] > 0)} {
    continue
  }
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
    error "clock gate [$inst getName] has an undriven clock pin and is no clone"
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "clock gate [$inst getName] is a clone of $original_name, which is not in the design"
  }
  if {$net ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect [[$original findITerm CLK] getNet]
  lappend gates $inst
  puts "clock gate [$inst getName] takes the clock of $original_name"
}

# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# TREE NETS
# The nets below a root buffer down to the registers, without those behind a
# clock gate. A clock gate's output net counts as its own root.
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean arrival at the clock pins of the registers on a set of tree nets.
proc register_mean {nets} {
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]]
          || [string match ICG* [$master getName]]} {
        continue
      }
      lappend arrivals [arrival [pin_name $iterm]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# HANGING A CLOCK PIN
# The pin joins the tree net that brings the arrival at the pin, or at the
# registers behind it, nearest to the wanted one. Candidates are ranked by the
# driver's own arrival plus an allowance for the wire, and the best few are
# tried and measured.
proc hang_pin {iterm candidates wanted measure} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach net $candidates {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set estimate [expr {[arrival [pin_name $driver]] + 0.15 * $distance}]
    lappend ranked [list [expr {abs($estimate - $wanted)}] $net $distance]
  }
  # A long wire would slow every other sink of the net, so only drivers
  # within 100 um are taken, or the nearest three where none is that close.
  set near [lmap entry $ranked {expr {[lindex $entry 2] < 100.0 ? $entry : [continue]}}]
  set ranked [expr {[llength $near] > 0 ? $near : [lrange [lsort -real -index 2 $ranked] 0 2]}]
  set best {}
  set best_error inf
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    set net [lindex $entry 1]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    estimate_parasitics -placement
    set error [expr {abs([eval $measure] - $wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  return $best_error
}

# Insertion delay of a hardened partition, from its timing view.
proc insertion_delay {master} {
  foreach lib $::env(MACRO_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern [string map [list MASTER $master] {cell \("?MASTER"?\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"}]
    if {[regexp $pattern $text -> delay]} {
      return $delay
    }
  }
  error "no max_clock_tree_path for $master in MACRO_LIBS"
}

# REGISTER ARRIVAL TARGETS
# Each tree is searched from its port, so that the repeaters that the tree
# builder put between the port and the moved root buffer count too.
set roots [dict create]
foreach clock {core_clk smp_clk apb_clk} {
  dict set roots $clock [$block findNet $clock]
}
set targets [dict create]
dict for {clock root} $roots {
  dict set targets $clock [register_mean [tree_nets $root]]
}
set report [open $reports/cts_hang.rpt w]
dict for {clock target} $targets {
  puts $report [format "%s: mean register arrival %.1f ps" $clock $target]
}

# MACROS ON THE REGISTER TREE
# A partition's pin is driven early by the partition's own insertion delay, so
# that its registers are clocked with the top's. A fakeregfile is clocked
# 80 ps ahead of the registers: its inputs need hold, and the table's read
# data feeds the readers' first request in the next cycle.
set regfile_lead 80.0
foreach entry $macro_pins {
  lassign $entry iterm net_name
  if {![dict exists $roots $net_name]} {
    error "[pin_name $iterm] was on $net_name, not on a clock port's net"
  }
  set master [[[$iterm getInst] getMaster] getName]
  set delay [expr {$master eq "sbuf_bank" ? [insertion_delay $master] : $regfile_lead}]
  set wanted [expr {[dict get $targets $net_name] - $delay}]
  set name [pin_name $iterm]
  set error [hang_pin $iterm [tree_nets [dict get $roots $net_name]] $wanted [list arrival $name]]
  puts $report [format "%s: wanted %.1f ps, arrival %.1f ps on %s" $name $wanted [arrival $name] \
    [[$iterm getNet] getName]]
}

# CLOCK GATES
# Each gate's own tree comes after the gate, so the gate is hung earlier on the
# register tree by as much as its registers arrive late.
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set source [[$clock_pin getNet] getName]
  set clock ""
  dict for {name root} $roots {
    if {$source in [lmap net [tree_nets $root] {$net getName}]} {
      set clock $name
    }
  }
  if {$clock eq ""} {
    error "clock gate [$gate getName] is not on a root's tree"
  }
  set gated [tree_nets [[$gate findITerm GCLK] getNet]]
  set late [expr {[register_mean $gated] - [dict get $targets $clock]}]
  set name [pin_name $clock_pin]
  set wanted [expr {[arrival $name] - $late}]
  hang_pin $clock_pin [tree_nets [dict get $roots $clock]] $wanted [list arrival $name]
  puts $report [format "%s: registers %.1f ps late, clock pin wanted %.1f ps, now %.1f ps, registers now at %.1f ps" \
    $name $late $wanted [arrival $name] [register_mean $gated]]
}
close $report

# SCAN ORDER
# The new scan hops' design repair may size up cells that stand fixed beside
# their pins. They may move for the legalizer, and are fixed again after it.
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
scan_reorder $reports/scan_reorder.rpt
set fixed_cells {}
foreach inst [$block getInsts] {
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
estimate_parasitics -placement

# TREE REPORTS
set report [open $reports/cts_registers.rpt w]
foreach clock {core_clk smp_clk apb_clk} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sbuf_bank* $master] && ![string match fake* $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts $report [format "%s: %d register clock pins, arrival %.1f to %.1f ps, mean %.1f, median %.1f" \
    $clock $count [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals [expr {$count / 2}]]]
}
close $report
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_paths.rpt
tee -file $reports/cts_summary.rpt {report_worst_slack -max -digits 1}
tee -file $reports/cts_summary.rpt -append {report_tns -max -digits 1}
tee -file $reports/cts_summary.rpt -append {report_worst_slack -min -digits 1}

write_db $::env(WORK_DIR)/cts.odb
