# Writes the supply shapes on M3 and M4 of a database, its die and its macros'
# outlines, for count.py (make supply-tracks-bank).
#   env ODB=... OUT=... openroad -no_init -exit dump.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        set boxes [expr {$via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$via getBoxes]}]
        lassign [$sbox getViaXY] x y
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M3 M4}} {
            puts $out "$layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
            incr shapes
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in {M3 M4}} {
        puts $out "[[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        incr shapes
      }
    }
  }
}
close $out
if {$shapes == 0} {
  error "no supply shape on M3 or M4 in $::env(ODB)"
}
puts "supply shapes on M3 and M4: $shapes"
