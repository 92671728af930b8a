source $::env(FLOW_DIR)/scripts/open.tcl

# OUTLINE
# The spine edge is the south edge. Eight macros stand in a row along the
# north edge and the logic band fills the space between them and the spine.
# The band is the only way across the partition, so the core is 254.88 x
# 110.16 um, 8 um taller than the macros and cells at 53% would need. That
# widens the band to 26 um. At 105.84 um the global route after the tree
# left about 75 nets on the straight path over the macros, where M2 and M4
# have no track.
set site_width 0.054
set row_height 0.27
set core_left 0.54
set core_bottom 1.08
set core_width [expr {4720 * $site_width}]
set core_height [expr {408 * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + 0.54}]
set die_height [expr {$core_top + 0.54}]

initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top"
source $platform/openRoad/make_tracks.tcl

# MACRO ROW
# Four facing pairs: the left macro of a pair is mirrored (MY) so that both
# pin edges look into one channel. Pairs stand back to back, because the
# macros have no pins on their outer edges.
set macros [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {get_full_name $cell}]]
if {[llength $macros] != 8} {
  error "expected eight fakeram_256x128 instances, found [llength $macros]"
}
set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set channel_sites [expr {int(($core_width - 8 * $macro_width) / 4 / $site_width)}]
set channel_width [expr {$channel_sites * $site_width}]

# place_macro puts the pin centres on M4 tracks, which holds for any y on
# the 48 nm grid. Rounding down keeps the macro inside the core.
set macro_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]

foreach macro $macros {
  set index [lsearch $macros $macro]
  set pair [expr {$index / 2}]
  set pair_x [expr {$core_left + $pair * (2 * $macro_width + $channel_width)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $macro -location "$pair_x $macro_y" -orientation MY
  } else {
    set x [expr {$pair_x + $macro_width + $channel_width}]
    place_macro -macro_name $macro -location "$x $macro_y" -orientation R0
  }
}

# STRIP ABOVE THE MACROS
# The macros stand 0.56 um below the die's north edge, and that strip keeps
# its M2 to M4 tracks. On the global route of the partition of 0690afe, 51
# nets ran along it (2,290 um), up one pin channel to the edge, over the
# macros and down another; the worst path of the channel split's trial was
# one of them (60.5 fF for 27.1 estimated). Over each macro the strip is
# closed on M1 to M4, so that a wire between channels takes the band, as the
# placement estimate and the channel split assume. The pin channels keep
# the strip for the macros' clock pins at their upper corners.
set die_top [ord::microns_to_dbu $die_height]
foreach macro $macros {
  set box [[[ord::get_db_block] findInst $macro] getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMax] [$box xMax] $die_top
  }
}

# ROWS AND TAPS
# Rows stay in the band and beside the macros' read data pins, which are the
# lower 37 um of each pin edge. Logic higher up in a channel would connect to
# the other channels over the macros, where no horizontal track is free, so
# the upper part of each channel is left to the pin escapes and write data.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
set read_pin_top [ord::microns_to_dbu [expr {$macro_y + 40.0}]]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] >= $read_pin_top} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# CROSSING ZONES
# The band under each back-to-back macro pair carries every net between two pin channels,
# on M2 and M4 only. Cells stay sparse there during global placement, so that their own
# wiring leaves those tracks to the crossing nets.
for {set pair 0} {$pair < 3} {incr pair} {
  set zone_left [expr {$core_left + $pair * (2 * $macro_width + $channel_width) + $macro_width + $channel_width}]
  create_blockage -max_density 20 -region "$zone_left $core_bottom [expr {$zone_left + 2 * $macro_width}] $macro_y"
}

# CHANNEL MOUTHS
# Every net between a pin channel and the band passes the channel's mouth at
# the macros' lower edge. With the taller band the last overflow of the global
# route sat there, so cells stay sparse in a strip of ten rows below the edge.
# Above it the strip reaches 30 rows into the channel: without the request
# queue slots the global route overflowed again by 287 on M3 and M5 in the
# second channel's lowest 8 um, where the cells stood at 28 to 61% density.
for {set pair 0} {$pair < 4} {incr pair} {
  set mouth_left [expr {$core_left + $pair * (2 * $macro_width + $channel_width) + $macro_width}]
  create_blockage -max_density 30 -region "$mouth_left [expr {$macro_y - 2.7}] \
    [expr {$mouth_left + $channel_width}] [expr {$macro_y + 8.1}]"
}

# SPINE EDGE PINS
# The band under the macros is the only way across the partition, because
# the macros block M1 to M4. Each pin channel therefore owns a quarter of the
# data path: the write data bits and the four readers' return bits of one
# quarter leave under that channel, so that the queues of a bit can sit in
# the channel beside the macro pins. The control pins go to the middle, where
# the arbiter serves all eight macros.
set pin_pitch 0.096
set pin_length 0.384

proc place_spine_pins {pins x pitch length} {
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location "$x [expr {$length / 2}]" \
      -pin_size "0.024 $length" -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

for {set pair 0} {$pair < 4} {incr pair} {
  set channel_centre [expr {$core_left + $pair * (2 * $macro_width + $channel_width) + $macro_width + $channel_width / 2}]
  set quarter {}
  for {set bit [expr {32 * $pair}]} {$bit < 32 * ($pair + 1)} {incr bit} {
    lappend quarter wr_data\[$bit\]
    for {set reader 0} {$reader < 4} {incr reader} {
      lappend quarter rt_data\[[expr {128 * $reader + $bit}]\]
    }
  }
  place_spine_pins $quarter [expr {$channel_centre - [llength $quarter] * $pin_pitch / 2}] $pin_pitch $pin_length
}

set control_pins {}
foreach pattern {core_clk rst_n scan_en scan_in* scan_out* wr_valid wr_addr* rq_valid* rq_first* rq_addr* rt_valid* rt_fill* rt_pop*} {
  foreach pin [get_ports $pattern] {
    lappend control_pins [get_full_name $pin]
  }
}
set core_centre [expr {($core_left + $core_right) / 2}]
place_spine_pins $control_pins [expr {$core_centre - [llength $control_pins] * $pin_pitch / 2}] $pin_pitch $pin_length

set unplaced [lmap term [[ord::get_db_block] getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "pins without a place on the spine edge: $unplaced"
}

write_db $::env(WORK_DIR)/floorplan.odb
