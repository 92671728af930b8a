# THRESHOLD VOLTAGE SWAP
# Cells of failing setup paths go from LVT to their SLVT twins and nothing
# else changes. The twins have the same outline and pins, so every wire stays
# and the extracted timing still holds afterwards. A cell with less than
# hold_floor of hold slack at its output stays LVT, and SLVT stays under 30%
# of the logic cells against the specification's 35%.
proc vt_counts {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
      continue
    }
    incr logic
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  return [list $logic $slvt]
}

proc slvt_twin {inst hold_floor} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|HB)} $name] || [string match *xp* $name]
      || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $hold_floor} {
        return NULL
      }
    }
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc swap_to_slvt {block spef hold_floor} {
  lassign [vt_counts $block] logic slvt
  set cap [expr {int(0.30 * $logic)}]
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $::env(SETUP_MARGIN)] {
      foreach pin [[$path_end path] pins] {
        if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
          break
        }
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell]} {
          continue
        }
        dict set candidates [get_full_name $cell] 1
      }
    }
    set round_swaps 0
    foreach name [dict keys $candidates] {
      if {$slvt >= $cap} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set twin [slvt_twin $inst $hold_floor]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr slvt
      incr round_swaps
    }
    incr swapped $round_swaps

    # The timer's incremental update after a master swap went wrong (-1,210 ps
    # in the session against -398 ps on the same database read afresh), so
    # every round times the extracted wires anew.
    foreach name [corner_names] {
      if {[llength [corner_names]] > 1} {
        read_spef -corner $name $spef
      } else {
        read_spef $spef
      }
    }
    puts "vt swap round $round: [dict size $candidates] cells on failing paths, $round_swaps swapped, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    if {$round_swaps == 0} {
      break
    }
  }
  return [list $swapped $slvt $logic]
}
