# MACRO PLACEMENT
# Macros must be fixed, inside the core, unrotated and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend findings "macro $name is rotated ([$macro getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name lies outside the core"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    set width [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set height [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$width > 0 && $height > 0} {
      lappend findings "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend findings "[expr {$unconnected - 20}] more supply pins are not connected"
}

# POWER GRID
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    lappend findings "power grid $net: $message"
  }
}
