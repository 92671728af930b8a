source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/clock.tcl
set reports $::env(WORK_DIR)/reports
file mkdir $reports
set work $::env(WORK_DIR)
set block [ord::get_db_block]

# CONSTRAINTS AND WIRES
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

source [file join [file dirname [info script]] moved.tcl]

# TIMING OF THE BASE
# The base's own extraction, one file a corner.
foreach corner {SS FF} spef $::env(BASE_PARASITICS) {
  read_spef -corner $corner $spef
}
report_moved_paths $reports/eco_before_moved.rpt
tee -file $reports/eco_before_summary.rpt {report_worst_slack -max -digits 1}
tee -file $reports/eco_before_summary.rpt -append {report_worst_slack -min -digits 1}

# Clock arrival at each clock net's driver, for the choice of leaves below.
set clock_arrivals [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          dict set clock_arrivals [$net getName] $arrival
        }
      }
    }
  }
}

# Each net's pins and their places, so that the nets whose pins change or
# move can be found after the ECO.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins "[$bterm getName]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
      }
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# PIN PLACES
# The three groups leave from the east half of the north edge, on M5 every
# 0.48 um as the APB pins do. Each 32-bit slice of host_out_data keeps its
# pins together, in bit order, centred over the middle of its registers
# (the median, since the base's tree stage split one slice between two
# gates), and host_out_valid and host_out_ready stand over their registers.
# The registers then move a few um, and stay near their gates' leaves.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set pin_length 0.384
set pin_pitch 0.48
set group_gap 0.96
set host_pins [lsort -dictionary [lmap port [get_ports host_out_*] {get_full_name $port}]]

proc register_x {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set groups {}
for {set slice 0} {$slice < 8} {incr slice} {
  set pins {}
  set places {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin "host_out_data\[[expr {32 * $slice + $bit}]\]"
    lappend pins $pin
    lappend places [register_x [dict get $registers $pin]]
  }
  set places [lsort -real $places]
  lappend groups [list [expr {([lindex $places 15] + [lindex $places 16]) / 2}] $pins]
}
foreach pin {host_out_valid host_out_ready} {
  lappend groups [list [register_x [dict get $registers $pin]] [list $pin]]
}
set groups [lsort -real -index 0 $groups]

# Left to right, each group as near its centre as the one before allows,
# then right to left, within 2 um of the core's east end.
proc grid {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
set starts {}
set limit [expr {$die_middle + 2.0}]
foreach group $groups {
  lassign $group centre pins
  set width [expr {([llength $pins] - 1) * $pin_pitch}]
  set start [grid [expr {max($centre - $width / 2, $limit)}]]
  if {$start < $limit} {
    set start [expr {$start + 0.048}]
  }
  lappend starts $start
  set limit [expr {$start + $width + $group_gap}]
}
set limit [expr {$core_right - 2.0}]
for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
  set width [expr {([llength [lindex $groups $index 1]] - 1) * $pin_pitch}]
  set start [lindex $starts $index]
  if {$start + $width > $limit} {
    set start [grid [expr {$limit - $width - 0.024}]]
    lset starts $index $start
  }
  set limit [expr {$start - $group_gap}]
}
if {[lindex $starts 0] < $die_middle} {
  error "the host pins do not fit into the east half of the north edge"
}
set pin_x [dict create]
foreach group $groups start $starts {
  set position $start
  foreach pin [lindex $group 1] {
    dict set pin_x $pin $position
    set position [expr {$position + $pin_pitch}]
  }
}
set pin_start [lindex $starts 0]
set pin_end [expr {[lindex $starts end] + ([llength [lindex $groups end 1]] - 1) * $pin_pitch}]

# OUTPUT REPEATERS
# In the base each output ran from its register's inverter along the strip to
# the east edge, through a chain of repeaters. Beside the new pins those
# repeaters only lengthen the path, so they are removed, and the inverter
# drives the port buffer directly. This comes before the incremental global
# route starts: removing a buffer under it stopped with GRT-0703.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set port_buffers [dict create]
set inverters [dict create]
set repeaters {}
foreach pin $host_pins {
  if {$pin eq "host_out_ready"} {
    continue
  }
  set driver [net_driver [[$block findBTerm $pin] getNet]]
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "$pin is driven by [$buffer getName], not by a port buffer"
  }
  dict set port_buffers $pin $buffer
  set net [input_net $buffer]
  while 1 {
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    # A hold buffer (HB*) on the way to the old pin goes with the repeaters;
    # the ECO's hold repair judges the output again at its new pin.
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend repeaters [$inst getName]
    } elseif {[string match INV* $master]} {
      dict set inverters $pin $inst
      break
    } else {
      error "unexpected cell [$inst getName] ($master) between $pin and its register"
    }
    set net [input_net $inst]
  }
  set inverter [dict get $inverters $pin]
  set source [net_driver [input_net $inverter]]
  # A hold buffer that the base's routed repair put on the path (HB*) goes
  # with the repeaters: the register and the inverter move under the new pin
  # and the buffer would stay behind. On the top of 5b19459, kept, it drew
  # host_out_data[165]'s path 58 um east and back (-49.7 ps at SS). The
  # ECO's own hold repair judges the output again at its new place.
  while {[$source getInst] ne [dict get $registers $pin]} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "unexpected cell [$inst getName] between the register of $pin and its inverter"
    }
    lappend repeaters [$inst getName]
    set source [net_driver [input_net $inst]]
  }
}

# The data of the second stage climbs the partitions' channel into the strip
# and runs east along it to each register's old place. Repeaters in the
# strip more than 10 um east of a register's new place only lengthen its
# path, and are removed too.
set strip_bottom [ord::microns_to_dbu [expr {$core_top - 16.0}]]
foreach pin $host_pins {
  if {$pin eq "host_out_ready"} {
    continue
  }
  set limit [ord::microns_to_dbu [expr {[dict get $pin_x $pin] + 10.0}]]
  set net [[dict get $registers $pin] findITerm D]
  set net [$net getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lassign [$inst getLocation] x y
    if {$y > $strip_bottom && $x > $limit} {
      lappend repeaters [$inst getName]
    }
    set net [input_net $inst]
  }
}
# A hold buffer (HB*) that the base put between host_out_ready and
# ready_east was sized for the base's input budget, and goes too. The ECO's
# hold repair judges the input again under the revision's budget: on the top
# of 5b19459, four kept HB4 buffers left this path 23.7 ps short of setup.
set net [[$block findBTerm host_out_ready] getNet]
while 1 {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "net [$net getName] on the host_out_ready path has [llength $loads] loads"
  }
  set inst [[lindex $loads 0] getInst]
  if {$inst eq [dict get $registers host_out_ready]} {
    break
  }
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend repeaters [$inst getName]
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set net [[lindex $outputs 0] getNet]
}

puts "output and input repeaters to remove: [llength $repeaters]"
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}
foreach name $repeaters {
  if {[$block findInst $name] ne "NULL"} {
    error "repeater $name was not removed"
  }
}

set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# PINS
# Away from every other pin of the north edge.
foreach term [$block getBTerms] {
  if {[string match host_out_* [$term getName]]} {
    continue
  }
  foreach bpin [$term getBPins] {
    set box [$bpin getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    if {[$box yMax] == [$die yMax] && $x > $pin_start - 5.0 && $x < $pin_end + 5.0} {
      error "pin [$term getName] at x $x um stands within 5 um of the new host pins"
    }
  }
}

foreach pin $host_pins {
  place_pin -pin_name $pin -layer M5 -location "[dict get $pin_x $pin] [expr {$die_top - $pin_length / 2}]" \
    -pin_size "0.024 $pin_length" -force_to_die_boundary
}
foreach pin $host_pins {
  set bpins [[$block findBTerm $pin] getBPins]
  if {[llength $bpins] != 1} {
    error "$pin has [llength $bpins] shapes after place_pin"
  }
  [lindex $bpins 0] setPlacementStatus FIRM
}

# The cells between host_out_ready and ready_east: its port buffer, hold
# buffers and the reset gate.
set ready_cells {}
set net [[$block findBTerm host_out_ready] getNet]
while 1 {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "net [$net getName] on the host_out_ready path has [llength $loads] loads"
  }
  set inst [[lindex $loads 0] getInst]
  if {$inst eq [dict get $registers host_out_ready]} {
    break
  }
  lappend ready_cells $inst
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set net [[lindex $outputs 0] getNet]
}

# REGISTERS BESIDE THEIR PINS
# Each register takes the free place nearest below its pin, in the top rows
# of the strip, among the cells that stay. A slice's 32 registers stand
# three or four deep under its 15 um of pins.
set movers [concat $moved_registers [dict values $port_buffers] $ready_cells]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] > $core_top - 6.0} {
    lappend strip_rows $row
  }
}
set moving [dict create]
foreach inst $movers {
  dict set moving $inst 1
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![dict exists $moving $inst]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Nearest free span of the given width in a row, or none.
proc nearest_free {row x width} {
  global taken site_width
  set box [$row getBBox]
  set spans [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
  set gaps {}
  set left [$box xMin]
  foreach span $spans {
    lappend gaps [list $left [lindex $span 0]]
    set left [expr {max($left, [lindex $span 1])}]
  }
  lappend gaps [list $left [$box xMax]]
  set best ""
  foreach gap $gaps {
    lassign $gap low high
    set low [expr {[$box xMin] + ($low - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    if {$high - $low < $width} {
      continue
    }
    set candidate [expr {min(max($x, $low), $high - $width)}]
    set candidate [expr {[$box xMin] + ($candidate - [$box xMin]) / $site_width * $site_width}]
    if {$candidate < $low} {
      set candidate [expr {$candidate + $site_width}]
    }
    if {$candidate + $width > $high} {
      continue
    }
    if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

proc place_near {inst x y} {
  global strip_rows taken
  set width [[$inst getMaster] getWidth]
  set x [expr {$x - $width / 2}]
  set best ""
  foreach row $strip_rows {
    set box [$row getBBox]
    set free [nearest_free $row $x $width]
    if {$free eq ""} {
      continue
    }
    set cost [expr {abs($free - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $free]
    }
  }
  if {$best eq ""} {
    error "no free place for [$inst getName] near [ord::dbu_to_microns $x] um"
  }
  lassign $best cost row free
  dict lappend taken [[$row getBBox] yMin] [list $free [expr {$free + $width}]]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $free [[$row getBBox] yMin]
}

set register_top [ord::microns_to_dbu [expr {$core_top - 0.3}]]
foreach pin $host_pins {
  place_near [dict get $registers $pin] [ord::microns_to_dbu [dict get $pin_x $pin]] $register_top
}

# Port buffers under their pins, and the host_out_ready path beside
# ready_east. An inverter behind a register stays where it is unless it
# stands more than 10 um from the register's new place: in the base some sat
# along the old repeater chain.
set inverter_reach [ord::microns_to_dbu 10.0]
foreach pin $host_pins {
  if {$pin eq "host_out_ready"} {
    continue
  }
  place_near [dict get $port_buffers $pin] [ord::microns_to_dbu [dict get $pin_x $pin]] $register_top
  set inverter [dict get $inverters $pin]
  set register [[dict get $registers $pin] getBBox]
  set box [$inverter getBBox]
  if {abs([$box xMin] - [$register xMin]) + abs([$box yMin] - [$register yMin]) > $inverter_reach} {
    place_near $inverter [expr {([$register xMin] + [$register xMax]) / 2}] [expr {[$register yMin] - 270}]
    lappend movers $inverter
  }
}
set box [[dict get $registers host_out_ready] getBBox]
foreach inst $ready_cells {
  place_near $inst [$box xMin] [$box yMin]
}

# CLOCK LEAVES
# A moved register joins an existing leaf net that carries the same clock
# through a clock gate with the same enable and test enable (or through no
# gate, as before). The eight second-stage gates share their enable, so their
# leaves serve each other's registers. Of those leaves it takes the nearest,
# where each ps of clock arrival away from its old leaf's counts as 1 um, so
# that the register keeps its place in the skew. Leaves more than 40 um away
# serve only if no nearer one does, and a leaf takes at most twelve
# registers.
proc source_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      return NULL
    }
  }
}
proc gate_of {net} {
  set root [clock_root $net]
  set driver [net_driver $root]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [list [$root getName]]
  }
  set gate [$driver getInst]
  set key {}
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend key "$pin:[$gate getName]"
      continue
    }
    set source [expr {$pin eq "CLK" ? [clock_root $net] : [source_net $net]}]
    lappend key [expr {$source eq "NULL" ? "$pin:[$gate getName]" : [$source getName]}]
  }
  return $key
}

set leaf_limit 12
set leaf_reach [ord::microns_to_dbu 40.0]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  dict set leaves [$net getName] [list [gate_of $net] [lindex [[$driver getInst] getLocation] 0] \
    [lindex [[$driver getInst] getLocation] 1] $sinks]
}

set rejoined 0
set leaf_changes [open $reports/eco_leaves.rpt w]
foreach pin $host_pins {
  set register [dict get $registers $pin]
  set clock_pin [$register findITerm CLK]
  set old_leaf [$clock_pin getNet]
  if {![dict exists $leaves [$old_leaf getName]]} {
    error "[$register getName] is not on a clock leaf ([$old_leaf getName])"
  }
  # A leaf without a clock arrival (the base's unclocked gate clone) keeps
  # its registers.
  if {![dict exists $clock_arrivals [$old_leaf getName]]} {
    puts $leaf_changes "[$register getName] stays on [$old_leaf getName], which has no clock arrival"
    continue
  }
  set key [lindex [dict get $leaves [$old_leaf getName]] 0]
  set old_arrival [dict get $clock_arrivals [$old_leaf getName]]
  lassign [$register getLocation] x y
  # The last register of a leaf within reach stays on it, so that the leaf
  # keeps a load.
  lassign [dict get $leaves [$old_leaf getName]] old_key old_x old_y old_sinks
  if {$old_sinks == 1 && abs($old_x - $x) + abs($old_y - $y) <= $leaf_reach} {
    puts $leaf_changes "[$register getName] stays on [$old_leaf getName], its last register"
    continue
  }
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf leaf_key leaf_x leaf_y sinks
    if {$leaf_key ne $key || ($sinks >= $leaf_limit && $name ne [$old_leaf getName])
        || ![dict exists $clock_arrivals $name]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set cost [expr {$distance + [ord::microns_to_dbu 1.0] * abs([dict get $clock_arrivals $name] - $old_arrival)}]
    if {$distance > $leaf_reach} {
      set cost [expr {$cost + 1e9}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $name $distance]
    }
  }
  set new_leaf [lindex $best 1]
  if {$new_leaf ne [$old_leaf getName]} {
    $clock_pin disconnect
    $clock_pin connect [$block findNet $new_leaf]
    dict set leaves $new_leaf [lreplace [dict get $leaves $new_leaf] 3 3 [expr {[lindex [dict get $leaves $new_leaf] 3] + 1}]]
    dict set leaves [$old_leaf getName] [lreplace [dict get $leaves [$old_leaf getName]] 3 3 \
      [expr {[lindex [dict get $leaves [$old_leaf getName]] 3] - 1}]]
    incr rejoined
  }
  puts $leaf_changes [format "%s %s -> %s, %.1f um, arrival %+.1f ps" [$register getName] [$old_leaf getName] \
    $new_leaf [ord::dbu_to_microns [lindex $best 2]] [expr {[dict get $clock_arrivals $new_leaf] - $old_arrival}]]
}

# Clock cells left without a load: leaves whose registers all moved away, and
# the buffers and gates above them. They stay in place, unchanged.
set changed 1
set dead [dict create]
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $dead [$driver getInst]]} {
      continue
    }
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $dead [$iterm getInst]]} {
        set live 1
        break
      }
    }
    if {!$live && [llength [$net getBTerms]] == 0} {
      dict set dead [$driver getInst] 1
      set changed 1
    }
  }
}
foreach inst [dict keys $dead] {
  puts $leaf_changes "without load: [$inst getName] ([[$inst getMaster] getName])"
}
close $leaf_changes
puts "registers on another leaf: $rejoined"
puts "clock cells left without a load: [dict size $dead]"

# REPAIR OF THE MOVED PATHS
# Only the nets that the ECO touched and their cells may change. Every other
# cell and net, the clock tree among them, is dont_touch while repair runs.
estimate_parasitics -placement
set after_moves [net_signatures $block]
set open_nets [dict create]
dict for {name pins} $after_moves {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set open_nets $net 1
    }
  }
}
foreach inst $movers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set open_nets $net 1
    }
  }
}
# Nets that reach a clock gate stay as they are, with the tree.
foreach net [dict keys $open_nets] {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict unset open_nets $net
      break
    }
  }
}
# A cell may change if it drives or loads a net that the ECO touched, since
# a buffer can only go in ahead of loads that may change.
set touchable [dict create]
foreach inst $movers {
  dict set touchable $inst 1
}
foreach net [dict keys $open_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set touchable $inst 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $touchable $inst]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $open_nets $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "nets open to repair: [dict size $open_nets], cells: [dict size $touchable]"

# Repair spends itself on setup elsewhere in the design, so only slew,
# capacitance, wire length and hold are repaired here.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 85 -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_moved_paths $reports/eco_placed_moved.rpt

# LEGALIZATION
# Every cell of the base that the ECO did not move or resize is locked, so
# that only moved and new cells find their places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]
      && ![dict exists $moving $inst] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $moved_registers {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

# REROUTE
# The wires of every net whose pins changed or moved are taken off, and the
# incremental global route gives those nets new guides. The route stage that
# follows keeps every other wire. It runs in a session of its own, since the
# detailed router needs about 18 GB besides this session's timing data.
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set report [open $reports/eco_summary.rpt w]
puts $report "repeaters removed: [llength $repeaters]"
puts $report "registers on another leaf: $rejoined"
puts $report "clock cells left without a load: [dict size $dead]"
puts $report "nets routed again: $rerouted"
close $report
write_db $work/eco.odb
