
set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set findings {}
set checked 0

proc finding {text} {
  global findings
  lappend findings $text
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set cell_area 0.0
set macros {}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend flops $inst
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "outline %.2f x %.2f um, utilization %.1f%%, %d macros, %d flops" \
  $die_width $die_height $utilization [llength $macros] [llength $flops]]

# The specification's outlines. The partition grew from the plan's 103 um to
# 111.78 um so that its band routes, and the top with it.
if {$level eq "sbuf_bank"} {
  set target_width 256.0
  set target_height 111.8
  set target_utilization 53.0
} else {
  set target_width 566.0
  set target_height 301.9
  set target_utilization 0.0
}
incr checked
if {![near $die_width $target_width [expr {0.05 * $target_width}]] ||
    ![near $die_height $target_height [expr {0.05 * $target_height}]]} {
  finding "outline $die_width x $die_height um is not within 5% of $target_width x $target_height um"
}
if {$target_utilization > 0} {
  incr checked
  if {![near $utilization $target_utilization 3.0]} {
    finding [format "utilization %.1f%% is not within 3 points of %.0f%%" $utilization $target_utilization]
  }
}

# MACRO ORIENTATION
# Store macros are never rotated, because their M4 pins need horizontal access.
foreach macro $macros {
  incr checked
  set orient [$macro getOrient]
  if {$orient ni {R0 MY MX R180}} {
    finding "macro [$macro getName] is rotated ($orient)"
  }
}

if {$level eq "sbuf_bank"} {
  # Four facing pairs along the north edge: MY on the left, R0 on the right
  set row [lsort -real -index 0 [lmap macro $macros {
    list [microns [[$macro getBBox] xMin]] $macro
  }]]
  incr checked
  if {[llength $row] != 8} {
    finding "expected eight store macros, found [llength $row]"
  }
  set index 0
  foreach entry $row {
    set macro [lindex $entry 1]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    incr checked
    if {[$macro getOrient] ne $expected} {
      finding "macro [$macro getName] is [$macro getOrient], its place in the row needs $expected"
    }
    set top_gap [expr {[microns [$core yMax]] - [microns [[$macro getBBox] yMax]]}]
    incr checked
    if {$top_gap > 2.0} {
      finding "macro [$macro getName] stands $top_gap um below the north edge of the core"
    }
    incr index
  }
} else {
  # Partitions face the spine: the north pair R0, the south pair mirrored
  set middle [expr {[microns [$die yMax]] / 2.0}]
  set partitions {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "sbuf_bank"} {
      continue
    }
    lappend partitions $macro
    set box [$macro getBBox]
    set centre [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    set expected [expr {$centre > $middle ? "R0" : "MX"}]
    incr checked
    if {[$macro getOrient] ne $expected} {
      finding "partition [$macro getName] is [$macro getOrient], its side of the spine needs $expected"
    }
  }
  incr checked
  if {[llength $partitions] != 4} {
    finding "expected four partitions, found [llength $partitions]"
  }

  # Plain channel between the west and east pairs
  foreach side {north south} {
    set pair {}
    foreach macro $partitions {
      set box [$macro getBBox]
      set centre [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      if {($side eq "north") == ($centre > $middle)} {
        lappend pair [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
    if {[llength $pair] != 2} {
      continue
    }
    set pair [lsort -real -index 0 $pair]
    set channel [expr {[lindex $pair 1 0] - [lindex $pair 0 1]}]
    incr checked
    if {$channel > 12.0 || $channel < 0.0} {
      finding [format "%s channel between the partitions is %.2f um, not 0 to 12 um" $side $channel]
    }
  }
}

# KEEP-OUTS
# No standard cell may lie over a macro or within its halo.
set halo 1.0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[microns [$box xMin]] - $halo}]
  set right [expr {[microns [$box xMax]] + $halo}]
  set bottom [expr {[microns [$box yMin]] - $halo}]
  set top [expr {[microns [$box yMax]] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    if {[microns [$cell xMax]] > $left && [microns [$cell xMin]] < $right &&
        [microns [$cell yMax]] > $bottom && [microns [$cell yMin]] < $top} {
      finding "cell [$inst getName] lies within $halo um of macro [$macro getName]"
      break
    }
  }
  incr checked
}

# PIN SIDES AND LAYERS
# The partition has every pin on its spine edge (south). At the top, each
# interface has its own side, as the floorplan states.
if {$level eq "sbuf_bank"} {
  set top_layer M5
  set sides {{*} south}
} else {
  set top_layer M7
  set sides {
    {smp_*} west {host_in_*} west {core_clk} west {smp_clk} west
    {core_rst_n} west {smp_rst_n} west {scan_*} west {test_mode} west
    {host_out_*} east {rd*} east
    {apb_*} north
  }
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $top_layer]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      incr checked
      if {[lsearch $layer_order $layer] > $top_index} {
        finding "pin $name is on $layer, above $top_layer"
      }
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      set found [expr {
        $y < 1.0 ? "south" :
        $y > $die_height - 1.0 ? "north" :
        $x < 1.0 ? "west" :
        $x > $die_width - 1.0 ? "east" : "inside"}]
      if {$side ne "" && $found ne $side} {
        finding "pin $name is on the $found side, its interface belongs on the $side side"
      }
    }
  }
}

# ROUTING LAYER SETTING
set settings [open $::env(FLOW_SETTINGS)]
set text [read $settings]
close $settings
incr checked
set setting_pattern "${level}_settings\[^\n\]*\\\\\n(\[^\n\]*\\\\\n)*\[^\n\]*MAX_ROUTING_LAYER=(M\[0-9\])"
if {![regexp $setting_pattern $text -> -> layer]} {
  finding "the flow settings of $level name no MAX_ROUTING_LAYER"
} elseif {$layer ne $top_layer} {
  finding "the flow routes $level up to $layer, the target is $top_layer"
}

# SCAN
# Every functional flop is a scan flop. Only the reset synchronizers keep
# flops with an asynchronous reset, which stay off the chains.
foreach flop $flops {
  set master [[$flop getMaster] getName]
  incr checked
  if {[string match SDF* $master]} {
    continue
  }
  if {[string match DFFASRHQN* $master] && [string match *reset_sync* [$flop getName]]} {
    continue
  }
  finding "flop [$flop getName] ($master) is not a scan flop"
}
# The test enable may reach a gate through the buffers that placement added.
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

foreach gate $gates {
  incr checked
  if {[source_port [[$gate findITerm SE] getNet]] ne "scan_en"} {
    finding "clock gate [$gate getName] does not take its test enable from scan_en"
  }
}

# VERDICT
puts "$checked items checked, [llength $findings] findings"
if {[llength $findings] > 0} {
  foreach text [lrange $findings 0 49] {
    puts "FAIL $text"
  }
  error "$level does not meet its floorplan and scan targets"
}
puts "PASS $level floorplan and scan targets"
