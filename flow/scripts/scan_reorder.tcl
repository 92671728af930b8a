# SCAN ORDER BY CLOCK LEAF
# Sourced by a tree stage once the clock tree is built, before timing repair.
#
# The chains were stitched by location before the tree existed. A hop between
# two flops on different leaf nets of the tree then sees their clock skew,
# and in the flow's mode hold repair put a delay cell on about half the scan
# inputs of the partition (2,339 of 4,361 at the first tree run, 2,777 hold
# cells in all). Inside one leaf net the skew is a few ps, and the flop's own
# clock-to-output covers hold there.
#
# Each chain is walked back from its scan_out port. Its flops keep their
# first and last place and their domain; between them, the rising-edge flops
# are grouped by the clock net at their clock pin. The walk goes each time to
# the group that holds the nearest flop left, and inside a group to the
# nearest flop left.
# Falling-edge flops stay at the end, before the last flop. A chain that does
# not lead back to its scan_in through flops and buffers alone, as at a top
# whose chains run through its partitions, is left as it is.
#
# Each scan input is then joined to the QN of the flop before it. Buffers
# that drove only scan inputs and are left without a load are removed, and
# repair_design buffers the hops that became long. New cells that land over a
# macro move to the nearest row first.

proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The flop whose QN reaches this net through buffers alone, the port name
# where the net comes from that port, or "" for anything else.
proc scan_reorder_previous {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $port
      }
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[scan_reorder_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$driver getMTerm] getName] eq "QN" && [string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

proc scan_reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder_wire {order} {
  set total 0
  set previous ""
  foreach inst $order {
    lassign [scan_reorder_center $inst] x y
    if {$previous ne ""} {
      lassign $previous x0 y0
      incr total [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set previous [list $x $y]
  }
  return $total
}

proc scan_reorder_cross {order} {
  set count 0
  set previous ""
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr count
    }
    set previous $net
  }
  return $count
}

proc scan_reorder {report_file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set lines {}
  set findings {}
  set scan_inputs_moved 0
  set hop_buffers [dict create]
  foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {
      expr {[string match {scan_out\[*\]} [$b getName]] ? [$b getName] : [continue]}}]] {
    regexp {\[(\d+)\]} $bterm -> index
    set port scan_in\[$index\]
    set net [[$block findBTerm $bterm] getNet]
    set walked {}
    set ok 1
    while 1 {
      set inst [scan_reorder_previous $net $port]
      if {$inst eq $port} {
        break
      }
      if {$inst eq ""} {
        set ok 0
        break
      }
      set walked [linsert $walked 0 $inst]
      set net [[$inst findITerm SI] getNet]
    }
    if {!$ok || [llength $walked] < 3} {
      lappend lines [format "%-5s %s" $index "left as it is: not a chain of flops from scan_in to scan_out"]
      continue
    }

    set first [lindex $walked 0]
    set last [lindex $walked end]
    set groups [dict create]
    set falling {}
    foreach inst [lrange $walked 1 end-1] {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
      }
    }
    # Inside a group, the walk goes each time to the nearest flop left,
    # starting from the one nearest the end of the group before.
    set order [list $first]
    set here [scan_reorder_center $first]
    set pending [dict create]
    dict for {net members} $groups {
      foreach inst $members {
        dict set pending $inst [concat $net [scan_reorder_center $inst]]
      }
    }
    while {[dict size $pending] > 0} {
      lassign $here x0 y0
      set best_distance inf
      dict for {inst point} $pending {
        set distance [expr {abs([lindex $point 1] - $x0) + abs([lindex $point 2] - $y0)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set net [lindex $point 0]
        }
      }
      set left {}
      foreach inst [dict get $groups $net] {
        lappend left [list $inst {*}[lrange [dict get $pending $inst] 1 2]]
        dict unset pending $inst
      }
      while {[llength $left] > 0} {
        lassign $here x0 y0
        set best 0
        set best_distance inf
        set i 0
        foreach point $left {
          set distance [expr {abs([lindex $point 1] - $x0) + abs([lindex $point 2] - $y0)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $i
          }
          incr i
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set here [list $x $y]
        set left [lreplace $left $best $best]
      }
    }
    set order [concat $order $falling [list $last]]
    if {[llength $order] != [llength $walked]} {
      lappend findings "chain $index: reordering lost flops"
      continue
    }

    # Buffers on the old hops may be left without a load
    foreach inst $walked {
      set net [[$inst findITerm SI] getNet]
      while {$net ne "NULL"} {
        set driver [scan_reorder_driver $net]
        if {$driver eq "" || ![scan_reorder_is_buffer [$driver getInst]]} {
          break
        }
        dict set hop_buffers [$driver getInst] 1
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }

    set wire_before [scan_reorder_wire $walked]
    set cross_before [scan_reorder_cross $walked]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set inst [lindex $order $i]
      set wanted [[[lindex $order $i-1] findITerm QN] getNet]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $wanted} {
        $scan_input disconnect
        $scan_input connect $wanted
        incr scan_inputs_moved
      }
    }
    lappend lines [format "%-5s %6d %8.0f %8.0f %6d %6d" $index [llength $order] \
      [expr {$wire_before / double($micron)}] [expr {[scan_reorder_wire $order] / double($micron)}] \
      $cross_before [scan_reorder_cross $order]]
  }

  # Hop buffers left without a load go, and so do the buffers before them in
  # turn. The tree's dummy loads are no hop buffers and stay.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [dict keys $hop_buffers] {
      set out [scan_reorder_driver_pin $inst]
      if {$out eq ""} {
        continue
      }
      set net [$out getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        dict unset hop_buffers $inst
        incr removed
        set again 1
      }
    }
  }

  # Long hops get buffers. A new cell over a macro moves to the nearest row.
  estimate_parasitics -placement
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts $inst 1
  }
  repair_design
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_ys [lsort -integer [dict keys $row_spans]]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts $inst]} {
      continue
    }
    incr added
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance inf
    foreach row_y $row_ys {
      set dy [expr {abs($row_y - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      foreach span [dict get $row_spans $row_y] {
        lassign $span left right
        set fit_x [expr {min(max($x, $left), $right - $width)}]
        set distance [expr {$dy + abs($fit_x - $x)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $fit_x $row_y]
        }
      }
    }
    if {$best_distance > 0} {
      $inst setLocation {*}$best
    }
  }

  set report [open $report_file w]
  puts $report [format "%-5s %6s %8s %8s %6s %6s" chain length wire_um after leaf_changes after]
  puts $report [join $lines "\n"]
  puts $report "scan inputs joined anew: $scan_inputs_moved"
  puts $report "buffers left without a load and removed: $removed"
  puts $report "buffers added by repair_design: $added"
  close $report
  set report [open $report_file]
  puts [read $report]
  close $report
  if {[llength $findings] > 0} {
    error [join $findings "\n"]
  }
}

proc scan_reorder_driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
