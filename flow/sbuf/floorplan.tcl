source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

# OUTLINE
# Four partitions stand two by two around the spine. The west column, the
# east column and the north strip hold the port registers next to their pins.
set site_width 0.054
set row_height 0.27
set margin 1.08
set bank_master [[ord::get_db] findMaster sbuf_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set west_column 15.0
set east_column 25.0
set channel 12.0
set spine 60.0
set north_strip 16.0

set core_width [expr {$west_column + 2 * $bank_width + $channel + $east_column}]
set core_height [expr {2 * $bank_height + $spine + $north_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]" \
  -core_area "$core_left $core_bottom $core_right $core_top"
source $platform/openRoad/make_tracks.tcl

set west_x [expr {$core_left + $west_column}]
set east_x [expr {$west_x + $bank_width + $channel}]
set east_column_x [expr {$east_x + $bank_width}]
set spine_bottom [expr {$core_bottom + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set north_bank_y $spine_top
set strip_bottom [expr {$north_bank_y + $bank_height}]
set channel_middle [expr {$west_x + $bank_width + $channel / 2}]
set strip_middle [expr {($core_left + $core_right) / 2}]

# PARTITIONS
# The north pair is placed as drawn, with its spine edge to the south. The
# south pair is mirrored about the x axis so that its pins face the spine too.
place_macro -macro_name u_bank0 -location "$west_x $north_bank_y" -orientation R0 -exact
place_macro -macro_name u_bank1 -location "$east_x $north_bank_y" -orientation R0 -exact
place_macro -macro_name u_bank2 -location "$west_x $core_bottom" -orientation MX -exact
place_macro -macro_name u_bank3 -location "$east_x $core_bottom" -orientation MX -exact

# REGISTER FILES
# The FIFO's three macros stand side by side at the west end of the spine,
# with their pins towards the packer. The table stands in the middle of the
# spine over the channel, where the readers' lookups and the descriptor
# manager meet. Both sit on the spine's centre line, so that the partitions'
# pins above and below keep free access.
set regfile_master [[ord::get_db] findMaster fakeregfile_32x46]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
set regfile_y [expr {floor(($spine_middle - $regfile_height / 2) / 0.048) * 0.048}]

set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match u_fifo/*u_macro [$inst getName]] ? [$inst getName] : [continue]}
}]]
set x [expr {$west_x + 4.0}]
foreach lane $lanes {
  place_macro -macro_name $lane -location "$x $regfile_y" -orientation R0
  set x [expr {$x + $regfile_width + 4.0}]
}
set fifo_east $x
place_macro -macro_name u_desc/u_table/u_macro -orientation R0 \
  -location "[expr {$channel_middle - $regfile_width / 2}] $regfile_y"

# ROWS AND TAPS
# The channels between the partitions carry wires only.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
set channel_left [ord::microns_to_dbu [expr {$west_x + $bank_width}]]
set channel_right [ord::microns_to_dbu [expr {$east_x}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [ord::dbu_to_microns [$box yMin]]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right
      && ($row_y < $spine_bottom || ($row_y >= $spine_top && $row_y < $strip_bottom))} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# HOST BUS REGISTERS
# The host bus stages are placed here, because the placer would pull the
# second stage halfway between the first stage and the pins. The first stage
# stands in the west column, each register in the row of its input pin. The
# second stage stands along the east half of the north strip, in bit order,
# close to the north edge that the revised host_out pins move to. Room is left
# between them for the wider scan flops.
set register_pitch 1.62
proc place_register {inst x y} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row under [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# The database keeps the brackets of a bus bit escaped in instance names.
proc host_register {name} {
  set escaped [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set inst [[ord::get_db_block] findInst u_host_pipe/$escaped]
  if {$inst eq "NULL"} {
    error "host bus register $name not found"
  }
  return $inst
}

# PINS
# West edge: scan, samples, then the host bus and core clock on the spine.
# North edge, west half: APB. East edge: readers 0 to 3 from the south, and
# the host bus outputs at the north end.
proc place_edge_pins {pins edge start pitch} {
  set length 0.384
  set die [[ord::get_db_block] getDieArea]
  set position [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  foreach pin $pins {
    switch $edge {
      left {
        set location "[expr {$length / 2}] $position"
        set layer M4
      }
      right {
        set location "[expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $position"
        set layer M4
      }
      top {
        set location "$position [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]"
        set layer M5
      }
    }
    set size [expr {$layer eq "M4" ? "$length 0.024" : "0.024 $length"}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

set west_pins [port_names {scan_in* scan_out* smp_data* smp_count* smp_start smp_end smp_clk smp_rst_n}]
place_edge_pins $west_pins left [expr {$spine_bottom - 50.0}] 0.48
set host_in [port_names {host_in_data* host_in_valid host_in_ready core_clk core_rst_n scan_en test_mode}]
place_edge_pins $host_in left [expr {$spine_middle - [llength $host_in] * 0.288 / 2}] 0.288

set apb_pins [port_names {apb_clk apb_rst_n apb_*}]
place_edge_pins $apb_pins top [expr {$core_left + 40.0}] 0.48

set y [expr {$core_bottom + 5.0}]
for {set reader 0} {$reader < 4} {incr reader} {
  set reader_pins [port_names "rd${reader}_*"]
  place_edge_pins $reader_pins right $y 0.336
  set y [expr {$y + [llength $reader_pins] * 0.336 + 2.0}]
}
set host_out [port_names {host_out_*}]
place_edge_pins $host_out right [expr {$core_top - 5.0 - [llength $host_out] * 0.288}] 0.288

# First stage beside its pins, second stage in two lines along the strip.
foreach bit [concat [lsort -integer [lmap term [$block getBTerms] {
  expr {[regexp {^host_in_data\[(\d+)\]$} [$term getName] -> bit] ? $bit : [continue]}
}]] valid] {
  set name [expr {$bit eq "valid" ? "first_valid" : "first_data\[$bit\]"}]
  set pin [$block findBTerm [expr {$bit eq "valid" ? "host_in_valid" : "host_in_data\[$bit\]"}]]
  set pin_y [ord::dbu_to_microns [[[lindex [$pin getBPins] 0] getBBox] yMin]]
  place_register [host_register $name\$_SDFF_PP0_] [expr {$core_left + 2.0}] $pin_y
}

set strip_slots [expr {int(($core_right - $strip_middle - 4.0) / $register_pitch)}]
for {set bit 0} {$bit <= 256} {incr bit} {
  set name [expr {$bit == 256 ? "second_valid" : "second_data\[$bit\]"}]
  set line [expr {$bit / $strip_slots}]
  set x [expr {$strip_middle + 2.0 + ($bit % $strip_slots) * $register_pitch}]
  set y [expr {$core_top - 1.0 - $line * 1.08}]
  place_register [host_register $name\$_SDFF_PP0_] $x $y
}

set unplaced [lmap term [$block getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

write_db $::env(WORK_DIR)/floorplan.odb
