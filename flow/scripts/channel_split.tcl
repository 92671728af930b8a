# NETS BETWEEN PIN CHANNELS
# In the partition the macros stand in one row along the north edge, with a
# pin channel between the two macros of each pair and the band of logic below
# them all. Over a macro no horizontal layer is free, so a wire between two
# channels runs down one channel, along the band and up the other. The
# placement estimate takes it straight over the macros: on the global route of
# the partition of 0690afe, 859 signal nets joined cells in two channels, with
# at least 45.7 mm of vertical wire that the estimate did not see, and the
# worst path at sign-off drove such wires from an INVx1 and an AND3x1 (28 and
# 29 fF, 354 and 340 ps of slew) that repair had sized for the short wire.
# Moving the cells themselves into the band crowded one strip under the
# macros and the global route overflowed (runs/closure.rst).
#
# split_channel_nets gives each such net a buffer in the band under every
# channel that it reaches besides its driver's, and hangs that channel's loads
# on the buffer. Every net then has its pins above the band in one channel at
# most, so that its rectilinear length is the length that the router will
# lay: down the driver's channel, along the band, and up through the mouth of
# a single channel. Repair after it sizes the drivers for those wires. A net
# driven from the band that reaches several channels keeps the channel nearest
# its driver unbuffered.
#   $report_file  report, appended to
#   $label        name of the step in the report
#   Returns the number of buffers inserted.
proc split_channel_nets {report_file label} {
  set block [ord::get_db_block]
  set boxes {}
  set band_top inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax]]
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
  if {[llength $boxes] < 2} {
    error "split_channel_nets: expected a row of macros, found [llength $boxes]"
  }
  set boxes [lsort -integer -index 0 $boxes]
  set channels {}
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set left [lindex $boxes $index 1]
    set right [lindex $boxes [expr {$index + 1}] 0]
    if {$right > $left} {
      lappend channels [list $left $right]
    }
  }
  if {[llength $channels] == 0} {
    error "split_channel_nets: no pin channel between the macros"
  }
  # A point above the band over a macro counts to the nearest channel, since
  # a cell there is legalized into one and a macro pin faces one.
  set channel_of {{x y} {
    upvar 1 channels channels band_top band_top
    if {$y < $band_top} {
      return -1
    }
    set best -1
    set best_distance inf
    set index 0
    foreach channel $channels {
      lassign $channel left right
      set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    return $best
  }}
  # Buffers stand 20 to 29 rows below the macros, under the sparse strip at
  # each channel's mouth, spread over the channel's width in the order of
  # their loads' median x. At the loads' own median, clamped into the channel,
  # the buffers of the macros' pins gathered at the pin edges in one row, up
  # to 109 in a 10 by 5 um patch.
  set row_height 270
  set margin [ord::microns_to_dbu 1.0]
  set buffer_cell BUFx2_ASAP7_75t_L

  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver_channel -1
    set driver_x {}
    set loads [dict create]
    set skip 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set skip 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      set channel [apply $channel_of $x $y]
      if {[$iterm isOutputSignal]} {
        set driver_channel $channel
        set driver_x $x
      } elseif {$channel >= 0} {
        dict lappend loads $channel [list $iterm $x]
      }
    }
    if {$skip || [dict size $loads] == 0} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lassign [lrange [$bterm getFirstPinLocation] 1 2] driver_x y
        set driver_channel [apply $channel_of $driver_x $y]
      }
    }
    set reached [dict keys $loads]
    if {$driver_channel >= 0} {
      set foreign [lsearch -all -inline -not -exact $reached $driver_channel]
    } elseif {[llength $reached] > 1 && $driver_x ne ""} {
      # The channel nearest the driver stays on the net.
      set nearest {}
      set nearest_distance inf
      foreach channel $reached {
        lassign [lindex $channels $channel] left right
        set distance [expr {abs(($left + $right) / 2 - $driver_x)}]
        if {$distance < $nearest_distance} {
          set nearest $channel
          set nearest_distance $distance
        }
      }
      set foreign [lsearch -all -inline -not -exact $reached $nearest]
    } else {
      set foreign {}
    }
    foreach channel $foreign {
      lappend splits [list $net $channel [dict get $loads $channel]]
    }
  }

  # Places: each channel's buffers in the order of their loads' median x.
  set order [dict create]
  set index 0
  foreach split $splits {
    lassign $split net channel members
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    dict lappend order $channel [list $index [lindex $xs [expr {[llength $xs] / 2}]]]
    incr index
  }
  set places [dict create]
  dict for {channel entries} $order {
    lassign [lindex $channels $channel] left right
    set low [expr {$left + $margin}]
    set span [expr {$right - 2 * $margin - $low}]
    set entries [lsort -integer -index 1 $entries]
    set total [llength $entries]
    set rank 0
    foreach entry $entries {
      set x [expr {$low + round(($rank + 0.5) * $span / $total)}]
      set y [expr {$band_top - (20 + $rank % 10) * $row_height}]
      dict set places [lindex $entry 0] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr rank
    }
  }

  # A buffer and its output net take different names: with one name for
  # both, the written netlist declared a net and a cell of the same name in
  # the read multiplexer's kept modules, which Verilog does not allow.
  set count 0
  set index 0
  foreach split $splits {
    lassign $split net channel members
    lassign [dict get $places $index] x buffer_y
    incr index
    set pins {}
    foreach member $members {
      set iterm [lindex $member 0]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "split_channel_nets: pin $name not found once"
      }
      lappend pins $pin
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "split_channel_nets: net [$net getName] not found once"
    }
    insert_buffer -net $sta_net -load_pins $pins -buffer_cell $buffer_cell \
      -location [list $x $buffer_y] -buffer_name channel_split -net_name channel_split_net
    incr count
  }
  set report [open $report_file a]
  puts $report [format "%s: %d buffers on %d nets" $label $count \
    [llength [lsort -unique [lmap split $splits {lindex $split 0}]]]]
  close $report
  puts "$label: $count channel buffers"
  return $count
}
