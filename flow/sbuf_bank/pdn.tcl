source $::env(FLOW_DIR)/scripts/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins. The top reaches them with
# stacked vias from its mesh, so they cover the whole partition.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# SUPPLY METAL ON THE ROUTING TRACKS
# Every supply shape on M3 and M4 covers whole routing tracks (M3 tracks at
# 9 + 36n nm, M4 tracks at 12 + 48n nm), so that a wire on the next track keeps
# the least gap beside it: 18 nm on M3, 24 nm on M4. A pad off the tracks would
# leave that wire closer beside the pad's short side edge, where the flow's
# deck does not measure (make metal-space does). Each M3 stripe is three tracks
# wide (0.09 um), and the pair's spacing (0.162 um) and offset (2.709 um) keep
# both stripes on the tracks. The stacks from the rails up to the M5 straps get
# their M3 and M4 pads put on the tracks (-ongrid below), since the straps'
# centres lie between M3 tracks.
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.162 -pitch 10.8 -offset 2.709
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2

# STRAPS AT THE CHANNEL ROW ENDS
# The rails carry a row's current sideways to the nearest M5 pair. A row end
# farther from a pair than the middle of a span between two pairs gets a pair
# of its own, 2 um inside the macro's pin edge. At the end of a 4.6 um stretch,
# u_ram5's clock buffer read 0.73% of static drop on VSS at sign-off.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set end_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {[$inst getOrient] eq "MY"} {
    set edge [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set side 1
  } else {
    set edge [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set side -1
  }
  set row_end [expr {$edge + 1.08 * $side}]
  set gap inf
  for {set x [expr {$core_left + 1.2}]} {$x < $core_right} {set x [expr {$x + 5.4}]} {
    set near [expr {$side * ($x - $row_end)}]
    set far [expr {$side * ($x + 0.192 - $row_end)}]
    if {min($near, $far) >= 0} {
      set gap [expr {min($gap, max($near, $far))}]
    }
  }
  if {$gap > 2.7} {
    set first [expr {$side > 0 ? $edge + 2.06 : $edge - 2.252}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$first - $core_left}] -number_of_straps 1
    lappend end_straps [ord::microns_to_dbu [expr {$first - 0.06}]]
    puts [format "%s: row end %.2f um from an M5 pair, pair added at x = %.2f um" [$inst getName] $gap $first]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}

# MACRO GRID
# The M5 straps pass over the macros and drop onto their M4 supply bars.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M3 PAIRS AT THE PIN CORNERS
# A pair that ends under a macro within 2 um of the macro's pin edge is taken
# out with its M2 vias. At the corners of u_ram3 and u_ram4 the escapes from the
# lowest pins met such a pair, and the router left its last violations and LVS
# shorts there. The rails below still reach the M5 straps through their own
# stacked vias. Moving the whole M3 grid clear of every pin edge put a third
# pair into three pin channels, and the global route overflowed at the mouth of
# the second one (routing record).
set block [ord::get_db_block]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend pin_edges [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set macro_bottom [$box yMin]
  }
}
set reach [ord::microns_to_dbu 2.0]
set cut {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set wires [$swire getWires]
    set pairs {}
    foreach sbox $wires {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M3"} {
        continue
      }
      if {[$sbox yMax] - [$sbox yMin] < $reach || [$sbox yMax] > $macro_bottom} {
        continue
      }
      foreach edge $pin_edges {
        if {[$sbox xMax] > $edge - $reach && [$sbox xMin] < $edge + $reach} {
          lappend pairs [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
          lappend cut $sbox
          break
        }
      }
    }
    foreach sbox $wires {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M2" || [[$via getTopLayer] getName] ne "M3"} {
        continue
      }
      foreach pair $pairs {
        lassign $pair x0 x1 y0 y1
        if {[$sbox xMin] >= $x0 - 50 && [$sbox xMax] <= $x1 + 50 && [$sbox yMin] >= $y0 - 50 && [$sbox yMax] <= $y1 + 50} {
          lappend cut $sbox
          break
        }
      }
    }
  }
}
puts "M3 pair shapes and vias taken out at macro pin corners: [llength $cut]"
foreach sbox $cut {
  odb::dbSBox_destroy $sbox
}

# ADDED PAIRS ABOVE THE MOUTHS
# The global route overflowed on M3 and M5 in the channel mouths, so the added
# pairs, their vias and their pins start at the top of the mouth strip, 8.1 um
# above the macros' lower edge. The top's M6 straps still cross them higher up.
set mouth_top [expr {$macro_bottom + [ord::microns_to_dbu 8.1]}]
set pair_width [ord::microns_to_dbu 0.312]
proc in_end_pair {box starts width} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach start $starts {
    if {$x >= $start && $x <= $start + $width} {
      return 1
    }
  }
  return 0
}
set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] >= $mouth_top || ![in_end_pair $sbox $end_straps $pair_width]} {
        continue
      }
      if {![$sbox isVia] && [$sbox yMax] > $mouth_top} {
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] $mouth_top [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]
      }
      odb::dbSBox_destroy $sbox
      incr trimmed
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set boxes {}
      set short 0
      foreach box [$pin getBoxes] {
        set low [$box yMin]
        if {$low < $mouth_top && [in_end_pair $box $end_straps $pair_width]} {
          set low $mouth_top
          set short 1
        }
        lappend boxes [list [$box getTechLayer] [$box xMin] $low [$box xMax] [$box yMax]]
      }
      if {$short} {
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach box $boxes {
          odb::dbBox_create $pin {*}$box
        }
        $pin setPlacementStatus $status
      }
    }
  }
}
puts "Added pair shapes and vias cut below the mouth strip: $trimmed"

write_db $::env(WORK_DIR)/pdn.odb
