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

# Port budgets follow the built tree, so the SDC is read again. A new read
# keeps the register files' -80 ps ideal latency from the first, so it is
# dropped before.
foreach entry $macro_pins {
  unset_clock_latency [sta::find_pin "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"]
}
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

# CLOCK BUFFERS
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set feed_spacing 60.0
set feed_count 0

proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A stage that would stand on a macro moves 1 um past its nearest edge.
proc outside_macros {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1000}] $y] \
                      [list [expr {$x1 - $x}] [expr {$x1 + 1000}] $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - 1000}]] \
                      [list [expr {$y1 - $y}] $x [expr {$y1 + 1000}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] cost x y
    }
  }
  return [list $x $y]
}

proc add_clock_buffer {prefix x y input} {
  global feed_master feed_count
  set block [ord::get_db_block]
  incr feed_count
  set inst [odb::dbInst_create $block $feed_master ${prefix}_$feed_count]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${prefix}_net_$feed_count]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc remove_clock_buffers {chain} {
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# Stages spread evenly along the path, x first and then y unless asked
# otherwise, the first one step from the source and the last beside the end.
# Spread stages stand evenly from the source to the end, for a hop that keeps
# its sink.
proc build_chain {prefix source x1 y1 stages boxes {spread 0} {order xy}} {
  lassign [net_source_xy $source] x0 y0
  set run [expr {$order eq "xy" ? abs($x1 - $x0) : abs($y1 - $y0)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set chain {}
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    if {$spread} {
      set along [expr {$length * $stage / double($stages + 1)}]
    } else {
      set along [expr {$stage == $stages ? max(0.0, $length - 1500.0) : $length * $stage / double($stages)}]
    }
    set first [expr {min($along, $run)}]
    set second [expr {max(0.0, $along - $run)}]
    if {$order eq "xy"} {
      set x [expr {int($x0 + ($x1 > $x0 ? 1 : -1) * $first)}]
      set y [expr {int($y0 + ($y1 > $y0 ? 1 : -1) * $second)}]
    } else {
      set x [expr {int($x0 + ($x1 > $x0 ? 1 : -1) * $second)}]
      set y [expr {int($y0 + ($y1 > $y0 ? 1 : -1) * $first)}]
    }
    lassign [outside_macros $x $y $boxes] x y
    set inst [add_clock_buffer $prefix $x $y $net]
    set net [[$inst findITerm Y] getNet]
    lappend chain $inst
  }
  return $chain
}

proc build_feed {iterm source stages boxes} {
  lassign [$iterm getAvgXY] found x1 y1
  set chain [build_chain clock_feed $source $x1 $y1 $stages $boxes]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [[[lindex $chain end] findITerm Y] getNet]
  return $chain
}

proc feed_arrival {iterm source stages boxes} {
  set chain [build_feed $iterm $source $stages $boxes]
  estimate_parasitics -placement
  set result [arrival [pin_name $iterm]]
  $iterm disconnect
  remove_clock_buffers $chain
  return $result
}

# CLOCK SLEW
# The tree builder leaves clock pins over the 60 ps limit behind long hops
# without a repeater, on nets with more sinks than their buffer drives, and
# far from the rest of their net. Hops and loads are mended here, before the
# feeds and the hanging take up the arrival; far sinks once all is hung.
set slew_limit 60.0
set split_fanout 8

proc pin_slew {iterm} {
  set pin [sta::find_pin [pin_name $iterm]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc slow_sinks {net} {
  set slow {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [pin_slew $iterm] > $::slew_limit} {
      lappend slow $iterm
    }
  }
  return $slow
}

proc net_sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Driver or port position
proc net_source_xy {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x0 y0 x1 y1} {
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Clock nets below a port, through gates
proc clock_nets {port_net} {
  set found {}
  set nets [list $port_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [net_sinks $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

# Arrival a sink hands on
proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [arrival "[$inst getName]/Y"]
  } elseif {[string match ICG* $master]} {
    return [arrival "[$inst getName]/GCLK"]
  }
  return [arrival [pin_name $iterm]]
}

proc mean_arrival {iterms} {
  return [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {sink_arrival $iterm}]] / [llength $iterms]}]
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Repeaters over a hop to one sink. A stage that would stand on a macro moves
# to its edge and leaves a long gap, so the path turning the other way is
# tried too.
proc repeat_hop {net iterm boxes} {
  lassign [net_source_xy $net] x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set least [expr {max(1, int(ceil([distance $x0 $y0 $x1 $y1] / $::feed_spacing)) - 1)}]
  for {set stages $least} {$stages < $least + 3} {incr stages} {
    foreach order {xy yx} {
      set chain [build_chain clock_repeat $net $x1 $y1 $stages $boxes 1 $order]
      move_sinks [list $iterm] [[[lindex $chain end] findITerm Y] getNet]
      estimate_parasitics -placement
      if {[max_chain_slew $chain [list $iterm]] <= $::slew_limit} {
        return $chain
      }
      move_sinks [list $iterm] $net
      remove_clock_buffers $chain
    }
  }
  estimate_parasitics -placement
  return {}
}

proc max_chain_slew {chain iterms} {
  set slews [lmap iterm $iterms {pin_slew $iterm}]
  foreach inst $chain {
    lappend slews [pin_slew [$inst findITerm A]]
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Pins pushed over the limit
proc spoilt_pins {slews} {
  set spoilt 0
  dict for {iterm before} $slews {
    set after [pin_slew $iterm]
    if {$after > $::slew_limit && $after > $before + 1.0} {
      incr spoilt
    }
  }
  return $spoilt
}

# Groups of eight by halving
proc split_groups {iterms} {
  if {[llength $iterms] <= $::split_fanout} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

# A clock gate's cell is weak, so it drives a single buffer.
proc split_net {net boxes} {
  set buffers {}
  set driver [[[net_driver $net] getInst] getMaster]
  if {[string match ICG* [$driver getName]]} {
    set groups [list [net_sinks $net]]
  } else {
    set groups [split_groups [net_sinks $net]]
  }
  foreach group $groups {
    lassign [centre $group] x y
    lassign [outside_macros $x $y $boxes] x y
    set inst [add_clock_buffer clock_split $x $y $net]
    move_sinks $group [[$inst findITerm Y] getNet]
    lappend buffers $inst
  }
  estimate_parasitics -placement
  return $buffers
}

# Slow sinks in 30 um clusters, farthest first
proc far_clusters {net iterms} {
  lassign [net_source_xy $net] x0 y0
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y [distance $x0 $y0 $x $y]]
  }
  set clusters {}
  set points [lsort -real -decreasing -index 3 $points]
  while {[llength $points] > 0} {
    lassign [lindex $points 0] first x1 y1
    set cluster {}
    set rest {}
    foreach point $points {
      lassign $point iterm x y
      if {[distance $x1 $y1 $x $y] <= 30.0} {
        lappend cluster $iterm
      } else {
        lappend rest $point
      }
    }
    lappend clusters $cluster
    set points $rest
  }
  return $clusters
}

# Nets of the same tree, not below the cluster and not feeds
proc chain_candidates {domain net cluster} {
  set below {}
  foreach iterm $cluster {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend below {*}[tree_nets $output]
      }
    }
  }
  return [lmap candidate $domain {expr {$candidate eq $net || $candidate in $below
    || [string match clock_feed_* [$candidate getName]] ? [continue] : $candidate}}]
}

# A cluster of far sinks takes a chain from an earlier net of its own tree,
# so that its arrival stays where it was; a chain from its own net would make
# it later. The two best guesses at 25 ps a stage are built and measured, and
# their stage count corrected by the measured delay a stage. A chain is kept
# only within 15 ps, with it and the cluster within the limit and no pin of
# the two nets pushed over it.
proc chain_cluster {net cluster candidates wanted boxes} {
  lassign [centre $cluster] x1 y1
  set offset [expr {[mean_arrival $cluster] - [tcl::mathop::+ {*}[lmap iterm $cluster {arrival [pin_name $iterm]}]] / [llength $cluster]}]
  set ranked {}
  foreach candidate $candidates {
    set driver [net_driver $candidate]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set least [expr {max(1, int(ceil([distance $x0 $y0 $x1 $y1] / $::feed_spacing)))}]
    set stages [expr {max($least, int(round(($wanted - $offset - [arrival [pin_name $driver]]) / 25.0)))}]
    set estimate [expr {[arrival [pin_name $driver]] + 25.0 * $stages + $offset}]
    lappend ranked [list [expr {abs($estimate - $wanted) + 2.0 * $stages}] $candidate $stages $least]
  }
  set best {}
  set best_error 15.0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 1] {
    lassign $entry guess candidate stages least
    set slews [dict create]
    foreach iterm [concat [net_sinks $candidate] [net_sinks $net]] {
      dict set slews $iterm [pin_slew $iterm]
    }
    set slope 25.0
    set last ""
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      set error ""
      foreach order {xy yx} {
        set chain [build_chain clock_repeat $candidate $x1 $y1 $stages $boxes 0 $order]
        move_sinks $cluster [[[lindex $chain end] findITerm Y] getNet]
        estimate_parasitics -placement
        set error [expr {[mean_arrival $cluster] - $wanted}]
        set clean [expr {[max_chain_slew $chain $cluster] <= $::slew_limit && [spoilt_pins $slews] == 0}]
        move_sinks $cluster $net
        remove_clock_buffers $chain
        if {$clean} {
          if {abs($error) < $best_error} {
            set best_error [expr {abs($error)}]
            set best [list $candidate $stages $order]
          }
          break
        }
      }
      if {$best_error < 8.0} {
        break
      }
      if {$last ne "" && [lindex $last 0] != $stages} {
        set slope [expr {max(5.0, ([lindex $last 1] - $error) / double([lindex $last 0] - $stages))}]
      }
      set last [list $stages $error]
      set next [expr {max($least, $stages - int(round($error / $slope)))}]
      if {$next == $stages} {
        break
      }
      set stages $next
    }
    if {$best_error < 8.0} {
      break
    }
  }
  if {$best eq ""} {
    estimate_parasitics -placement
    return {}
  }
  lassign $best candidate stages order
  set chain [build_chain clock_repeat $candidate $x1 $y1 $stages $boxes 0 $order]
  move_sinks $cluster [[[lindex $chain end] findITerm Y] getNet]
  estimate_parasitics -placement
  return [list $candidate [llength $chain] $best_error]
}

# Tree nets of each root and gate
proc clock_domains {roots} {
  set domains [dict create]
  foreach root $roots {
    set nets [tree_nets $root]
    foreach net $nets {
      dict set domains $net $nets
    }
  }
  return $domains
}

# Clock ports and gate outputs. Far sinks are chained once the delay chain
# stands, so the repeaters ahead of a root buffer may serve too: the APB
# port's repeaters run along the north strip.
proc tree_roots {block gates} {
  set roots {}
  foreach clock {core_clk smp_clk apb_clk} {
    lappend roots [$block findNet $clock]
  }
  foreach gate $gates {
    lappend roots [[$gate findITerm GCLK] getNet]
  }
  return $roots
}

# Registers are matched to their tree's mean, other sinks keep their
# arrival. The feeds are left as matched.
proc chain_far_sinks {nets domains boxes report} {
  foreach net $nets {
    if {![dict exists $domains $net] || [string match clock_feed_* [$net getName]]} {
      continue
    }
    set tried {}
    while {1} {
      set slow [lmap iterm [slow_sinks $net] {expr {$iterm in $tried ? [continue] : $iterm}}]
      if {[llength $slow] == 0} {
        break
      }
      set cluster [lindex [far_clusters $net $slow] 0]
      if {[llength $cluster] == [llength [net_sinks $net]]} {
        break
      }
      lappend tried {*}$cluster
      set master [[[lindex $cluster 0] getInst] getMaster]
      set register [expr {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
      set before [mean_arrival $cluster]
      set wanted [expr {$register ? [register_mean [dict get $domains $net]] : $before}]
      set names [lmap iterm $cluster {pin_name $iterm}]
      set result [chain_cluster $net $cluster [chain_candidates [dict get $domains $net] $net $cluster] $wanted $boxes]
      if {$result eq ""} {
        puts $report [format "%s: %d far sinks (%s) kept, no chain within 15 ps of %.1f ps" [$net getName] \
          [llength $cluster] [lindex $names 0] $wanted]
      } else {
        lassign $result source stages error
        puts $report [format "%s: %d far sinks (%s) take %d stages from %s, arrival %.1f ps against %.1f, wanted %.1f" \
          [$net getName] [llength $cluster] [lindex $names 0] $stages [$source getName] [mean_arrival $cluster] $before $wanted]
      }
    }
  }
}

set boxes [macro_boxes $block]
set slew_report [open $reports/cts_slew_repair.rpt w]

# Port hops
foreach clock {core_clk smp_clk apb_clk} {
  set net [$block findNet $clock]
  while {[llength [net_sinks $net]] == 1} {
    set iterm [lindex [net_sinks $net] 0]
    set inst [$iterm getInst]
    set slew [pin_slew $iterm]
    if {$slew > $slew_limit} {
      set chain [repeat_hop $net $iterm $boxes]
      puts $slew_report [format "%s: %d repeaters before %s, %.1f ps before, %.1f ps after" [$net getName] \
        [llength $chain] [pin_name $iterm] $slew [pin_slew $iterm]]
    }
    if {[string match ${clock}_root* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Overloaded nets
foreach clock {core_clk smp_clk apb_clk} {
  foreach net [clock_nets [$block findNet $clock]] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [net_sinks $net]] < 2} {
      continue
    }
    set slew [pin_slew $driver]
    if {$slew > $slew_limit} {
      set fanout [llength [net_sinks $net]]
      set buffers [split_net $net $boxes]
      puts $slew_report [format "%s: %d sinks behind %.1f ps split over %d buffers, now %.1f ps at most" [$net getName] \
        $fanout $slew [llength $buffers] [tcl::mathfunc::max {*}[lmap inst $buffers {pin_slew [$inst findITerm A]}]]]
    }
  }
}

# PARTITION FEEDS
# The clock enters at the west edge and the root buffer stands in the middle
# of the registers, so no tree net near an east partition's pin arrives
# earlier than about 300 ps, while the register mean less a partition's own
# insertion delay asks for under 100 ps. Each partition pin therefore gets a
# buffered feed of its own from the root buffer or a repeater ahead of it, the
# feeds are matched to the latest of them, and a delay chain after the root
# holds the register tree back until the top's registers and the partitions'
# arrive together. Port budgets follow the registers' mean arrival, so the
# longer insertion delay costs the ports nothing.
set root_inst [$block findInst [get_name [lindex [get_cells core_clk_root*] 0]]]
set root_net [[$root_inst findITerm Y] getNet]
set partition_pins {}
foreach entry $macro_pins {
  set iterm [lindex $entry 0]
  if {[[[$iterm getInst] getMaster] getName] eq "sbuf_bank"} {
    lappend partition_pins $iterm
  }
}
# Feed sources: the root buffer's output and the nets of the repeaters
# between the port and the root buffer.
set sources [list $root_net]
set net [[$root_inst findITerm A] getNet]
while {$net ne "NULL" && [net_driver $net] ne ""} {
  lappend sources $net
  set driver [[net_driver $net] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set report [open $reports/cts_feeds.rpt w]
set shortest [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x1 y1
  set best {}
  foreach source $sources {
    lassign [[net_driver $source] getAvgXY] found x0 y0
    set stages [expr {max(1, int(ceil([ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $feed_spacing)))}]
    set found [feed_arrival $iterm $source $stages $boxes]
    puts $report [format "%s: from %s, %d stages arrive at %.1f ps" [pin_name $iterm] [$source getName] $stages $found]
    if {$best eq "" || $found < [lindex $best 2]} {
      set best [list $source $stages $found]
    }
  }
  dict set shortest [pin_name $iterm] $best
}
set feed_target [tcl::mathfunc::max {*}[lmap {name entry} $shortest {lindex $entry 2}]]
foreach iterm $partition_pins {
  lassign [dict get $shortest [pin_name $iterm]] source stages best
  set best_stages $stages
  while {$best < $feed_target - 5.0 && $stages < $best_stages + 12} {
    incr stages
    set found [feed_arrival $iterm $source $stages $boxes]
    if {abs($found - $feed_target) < abs($best - $feed_target)} {
      set best $found
      set best_stages $stages
    }
  }
  build_feed $iterm $source $best_stages $boxes
  estimate_parasitics -placement
  puts $report [format "%s: feed of %d stages from %s, arrival %.1f ps against %.1f" [pin_name $iterm] \
    $best_stages [$source getName] [arrival [pin_name $iterm]] $feed_target]
}

# Delay chain between the root buffer and the register tree, one stage at a
# time, until the registers reach the feeds' arrival plus the partition
# registers' mean arrival behind its clock pin, so that the two sets of
# registers are centred on each other. The timing view's maximum clock tree
# path is the partition's latest register; aimed at that, flat timing of the
# top of 2ffe7bc at SS clocked the partitions' registers at 530 to 695 ps and
# the top's at 611 to 778 ps (runs/closure.rst).
proc partition_register_mean {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^mean ([0-9.]+)$} $text -> mean]} {
    error "no mean register arrival in $file"
  }
  return $mean
}
set partition_mean [partition_register_mean $::env(PARTITION_REGISTERS)]
set register_target [expr {$feed_target + $partition_mean}]
puts $report [format "partition registers %.1f ps behind the clock pin on average (maximum clock tree path %.1f ps)" \
  $partition_mean [insertion_delay sbuf_bank]]
set feed_inputs {}
foreach iterm [$root_net getITerms] {
  if {[string match clock_feed_* [[$iterm getInst] getName]]} {
    lappend feed_inputs $iterm
  }
}
set chain_end $root_net
set chain_stages 0
lassign [[net_driver $root_net] getAvgXY] found root_x root_y
set mean [register_mean [tree_nets [$block findNet core_clk]]]
puts $report [format "register mean %.1f ps before the delay chain, target %.1f ps" $mean $register_target]
while {$mean < $register_target - 5.0 && $chain_stages < 40} {
  set sinks {}
  foreach iterm [$chain_end getITerms] {
    if {![$iterm isOutputSignal] && $iterm ni $feed_inputs} {
      lappend sinks $iterm
    }
  }
  set inst [add_clock_buffer clock_delay [expr {$root_x + 1500 * ($chain_stages % 8)}] \
    [expr {$root_y + 2160 * ($chain_stages / 8 + 1)}] $chain_end]
  set chain_end [[$inst findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $chain_end
  }
  incr chain_stages
  estimate_parasitics -placement
  set mean [register_mean [tree_nets [$block findNet core_clk]]]
}
puts $report [format "delay chain of %d stages, register mean %.1f ps" $chain_stages $mean]
close $report

# A pin that no tree net within reach brings near its wanted arrival gets a
# feed from a tree net further off, whose arrival plus about 40 ps a stage
# comes nearest to the wanted one. The best of three is kept, and only if it
# comes nearer than the hanging did.
proc feed_pin {iterm candidates wanted measure boxes} {
  set original [$iterm getNet]
  set start_error [expr {abs([eval $measure] - $wanted)}]
  set offset [expr {[eval $measure] - [arrival [pin_name $iterm]]}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach net $candidates {
    set driver [net_driver $net]
    if {$driver eq "" || $net eq $original} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set stages [expr {max(1, int(ceil($distance / $::feed_spacing)))}]
    set estimate [expr {[arrival [pin_name $driver]] + 40.0 * $stages + $offset}]
    lappend ranked [list [expr {abs($estimate - $wanted)}] $net $stages]
  }
  set best_error $start_error
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    lassign $entry guess net stages
    set chain [build_feed $iterm $net $stages $boxes]
    estimate_parasitics -placement
    set error [expr {abs([eval $measure] - $wanted)}]
    $iterm disconnect
    remove_clock_buffers $chain
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $stages]
    }
  }
  if {$best eq ""} {
    $iterm connect $original
  } else {
    build_feed $iterm {*}$best $boxes
  }
  estimate_parasitics -placement
  return $best_error
}

# Tree nets that a macro or a clock gate may hang on, without the partitions'
# feeds.
proc hang_candidates {root} {
  return [lmap net [tree_nets $root] {expr {[string match clock_feed_* [$net getName]] ? [continue] : $net}}]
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
  if {[[[$iterm getInst] getMaster] getName] eq "sbuf_bank"} {
    continue
  }
  if {![dict exists $roots $net_name]} {
    error "[pin_name $iterm] was on $net_name, not on a clock port's net"
  }
  set master [[[$iterm getInst] getMaster] getName]
  set delay [expr {$master eq "sbuf_bank" ? [insertion_delay $master] : $regfile_lead}]
  set wanted [expr {[dict get $targets $net_name] - $delay}]
  set name [pin_name $iterm]
  set error [hang_pin $iterm [hang_candidates [dict get $roots $net_name]] $wanted [list arrival $name]]
  if {$error > 15.0} {
    feed_pin $iterm [hang_candidates [dict get $roots $net_name]] $wanted [list arrival $name] $boxes
  }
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
  set error [hang_pin $clock_pin [hang_candidates [dict get $roots $clock]] $wanted [list arrival $name]]
  if {$error > 15.0} {
    feed_pin $clock_pin [hang_candidates [dict get $roots $clock]] $wanted [list arrival $name] $boxes
  }
  puts $report [format "%s: registers %.1f ps late, clock pin wanted %.1f ps, now %.1f ps, registers now at %.1f ps" \
    $name $late $wanted [arrival $name] [register_mean $gated]]
}
close $report

# CLOCK SLEW AFTER HANGING
# The gates leave part of the tree builder's gate tree without sinks. Its
# buffers go, or their long hops would stay on the tree.
set removed 1
while {$removed} {
  set idle {}
  foreach net [concat {*}[lmap clock {core_clk smp_clk apb_clk} {clock_nets [$block findNet $clock]}]] {
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [net_sinks $output]] == 0 && [llength [$output getBTerms]] == 0)} {
        lappend idle $inst
      }
    }
  }
  foreach inst $idle {
    puts $slew_report "[$inst getName]: no sinks, removed"
  }
  remove_clock_buffers $idle
  set removed [llength $idle]
}
estimate_parasitics -placement

# Far sinks
set clock_net_list [concat {*}[lmap clock {core_clk smp_clk apb_clk} {clock_nets [$block findNet $clock]}]]
chain_far_sinks $clock_net_list [clock_domains [tree_roots $block $gates]] $boxes $slew_report
close $slew_report

# CLOCK GATES AGAIN
# The slew steps after the hanging move the gated trees: on the tree stage of
# 0690afe the host bus second stage's registers ended 18 to 72 ps ahead of the
# register mean (591 to 644 ps against 662 ps), and sign-off read their port
# register skew at 100 ps against 44 ps. Each gate whose registers stand more
# than 15 ps off its tree's mean is hung again, as above. On a copy of that
# database this brought the second stage to 636 to 682 ps.
set report [open $reports/cts_hang.rpt a]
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
    continue
  }
  set gated [tree_nets [[$gate findITerm GCLK] getNet]]
  set target [dict get $targets $clock]
  set deviation [expr {[register_mean $gated] - $target}]
  if {abs($deviation) <= 15.0} {
    continue
  }
  set name [pin_name $clock_pin]
  set wanted [expr {[arrival $name] - $deviation}]
  set error [hang_pin $clock_pin [hang_candidates [dict get $roots $clock]] $wanted [list arrival $name]]
  if {$error > 15.0} {
    feed_pin $clock_pin [hang_candidates [dict get $roots $clock]] $wanted [list arrival $name] $boxes
  }
  puts $report [format "%s: again, registers %.1f ps off the mean, now at %.1f ps against %.1f ps" \
    $name $deviation [register_mean $gated] $target]
}
close $report
estimate_parasitics -placement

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

# Clock pins over the limit
set report [open $reports/cts_slew.rpt w]
set pins 0
set slow {}
foreach net [concat {*}[lmap clock {core_clk smp_clk apb_clk} {clock_nets [$block findNet $clock]}]] {
  lassign [net_source_xy $net] x0 y0
  foreach iterm [net_sinks $net] {
    incr pins
    set slew [pin_slew $iterm]
    if {$slew > $slew_limit} {
      lassign [$iterm getAvgXY] found x y
      set driver [net_driver $net]
      lappend slow [list $slew [pin_name $iterm] [$net getName] [expr {$driver eq "" ? "port" : [pin_name $driver]}] \
        [llength [net_sinks $net]] [distance $x0 $y0 $x $y]]
    }
  }
}
puts $report [format "%d of %d clock tree pins over %.0f ps" [llength $slow] $pins $slew_limit]
foreach entry [lsort -real -decreasing -index 0 $slow] {
  puts $report [format "%.1f ps at %s on %s, driven by %s, fanout %d, %.1f um" {*}$entry]
}
close $report
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_paths.rpt
tee -file $reports/cts_summary.rpt {report_worst_slack -max -digits 1}
tee -file $reports/cts_summary.rpt -append {report_tns -max -digits 1}
tee -file $reports/cts_summary.rpt -append {report_worst_slack -min -digits 1}

write_db $::env(WORK_DIR)/cts.odb
