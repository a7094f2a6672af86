# Clock, margins and test pins, read by both levels' constraints

# Mode
# signoff sets SIGNOFF_MODE, and a flow that sets nothing times the functional mode.
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {func mbist shift}} {
  error "SIGNOFF_MODE is $timing_mode, and the modes are func, mbist and shift"
}

# Clock on the one clock port
if {$timing_mode eq "shift"} {
  set timing_clock scan_clk
  set timing_period 40.0
} else {
  set timing_clock core_clk
  set timing_period 7.518
}
create_clock -name $timing_clock -period $timing_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks $timing_clock]
set_clock_uncertainty -hold 0.05 [get_clocks $timing_clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $timing_clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drive and load, in the libraries' pF
# A timing view of a hardened block is written with TIMING_VIEW=1, because
# write_timing_model would count the clock port's driving cell into every arc.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Test pins
# The macros' Liberty has no arc from A_BIST_EN, so both their functional and
# their BIST ports are timed in every mode, and mbist needs no constant of its own.
if {$timing_mode eq "shift"} {
  # Shift bypasses the reset synchronizers and feeds every scan flop from its scan input.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Function and MBIST run the reset synchronizers and feed every scan flop
  # from its data input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the registers' mean clock arrival once the tree is built.
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
# Flat timing of the top (scripts/flat_timing.tcl) names the register that the
# top's own sign-off chose, since the lanes' registers, which sign-off reads as
# blocks, would move the mean: by 0.19 ns at the fast corner in shift (top 41).
if {[info exists ::port_reference_pin]} {
  set reference [get_pins -quiet $::port_reference_pin]
  if {[llength $reference] != 1} {
    error "port reference pin $::port_reference_pin matches [llength $reference] pins"
  }
  set outside [list -clock $timing_clock -reference_pin $reference]
} else {
  set outside [at_mean_arrival $timing_clock]
}
