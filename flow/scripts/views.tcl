source $::env(FLOW_DIR)/scripts/open.tcl
set work $::env(WORK_DIR)
set view $::env(VIEW_NAME)

# TIMING VIEW
# One corner a session, because with several loaded every view gets the slow
# clock-to-output. The SDC's input drivers are left out, because
# write_timing_model would count the clock port's driver into every arc and
# the top adds its own.
set ::writing_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $work/final_$view.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $work/$::env(DESIGN_NAME)_$view.lib

# REGISTER INSERTION
# The timing view gives the latest register's clock arrival (its maximum
# clock tree path), and the tree's SRAMs lead the registers, so neither its
# maximum nor its minimum is where the registers sit on average. The slow view
# writes the registers' clock arrivals behind the clock port (mean, earliest,
# latest, count), which the top's tree stage aims its own registers at.
if {$view eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DFF* [get_property $cell ref_name]] && ![string match *SDF* [get_property $cell ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no register clock pins found for the register insertion"
  }
  set file [open $work/$::env(DESIGN_NAME)_$view.registers w]
  puts $file "# written by flow/scripts/views.tcl: register clock arrival behind the clock port, ps, $::env(LIB_CORNER)"
  puts $file [format "mean %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $file [format "min %.1f" [tcl::mathfunc::min {*}$arrivals]]
  puts $file [format "max %.1f" [tcl::mathfunc::max {*}$arrivals]]
  puts $file "count [llength $arrivals]"
  close $file
}

# ABSTRACT
# The partition closes every layer that it uses over its whole area.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/$::env(DESIGN_NAME).lef
}
