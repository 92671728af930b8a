# MODE
# Without a sign-off mode the flow times func with scan_en free, so that it also repairs
# the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
} else {
  set constraint_mode flow
}
if {$constraint_mode ni {flow func shift}} {
  error "sbuf_bank.sdc: unknown mode $constraint_mode"
}

# CLOCK
if {$constraint_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 888.9
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store macros have only a typical view, so their derate is doubled
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROL
if {$constraint_mode eq "func"} {
  # Functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$constraint_mode eq "shift"} {
  # Shift mode holds scan_en high
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVE AND LOAD
# A timing view is written without drivers, because write_timing_model would count the
# clock port's driver into every arc and the top adds its own.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The top's core_clk paths to a partition are split at its pins on the spine edge. The top's
# end of each path is in the middle of the spine, up to about 270 um away, while inside the
# partition a pin is within about 100 um of its register, so the top takes the larger share.
#
#   ports               delay     top path                             partition path
#   wr_*, rq_*, rst_n   in 550    spine register to the pin            pin to input register
#   rt_valid, rt_data,  out 560   pin to bank select, aligner, east    head register to the pin
#   rt_pop              in 620    rt_valid to reader pop and back      pop to the head's selects
#
# That leaves the partition 312 ps for its inputs, 302 ps for the return heads and 242 ps
# for a pop, after the setup uncertainty. A pop reaches only the head's selects and valid
# flags, because the head is two registers taken in turn, but the 16 select copies spread
# along the whole band, up to 115 um from the pop pins. The top reads this level's own pop
# path from the view, so the loop through both levels is timed whole there.
if {$constraint_mode eq "shift"} {
  # Every port has 3 ns at 100 MHz
  set registered_in 3000
  set return_out 3000
  set pop_in 3000
  set test_in 3000
} else {
  # Scan ports take 30% of the period
  set registered_in 550
  set return_out 560
  set pop_in 620
  set test_in 266.7
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Write bus, requests, reset
set registered_inputs [get_ports {wr_valid wr_addr[*] wr_data[*] rq_valid[*] rq_addr[*] rq_first[*] rst_n}]
set_input_delay {*}$outside -max $registered_in $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# Return queue heads
set return_outputs [get_ports {rt_valid[*] rt_data[*] rt_fill[*]}]
set_output_delay {*}$outside -max $return_out $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Pops
set_input_delay {*}$outside -max $pop_in [get_ports {rt_pop[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rt_pop[*]}]

# Scan
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $test_in $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_in [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
