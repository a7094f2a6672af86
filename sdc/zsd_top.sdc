# Asana-ZSD top level

source [file join [file dirname [info script]] zsd_clock.sdc]

if {$timing_clock eq "core_clk"} {

  # Front-end links, north edge
  set link_inputs [get_ports {link*_data* link*_valid}]
  set_input_delay {*}$outside -max 3.0 $link_inputs
  set_input_delay {*}$outside -min 0.0 $link_inputs
  set_output_delay {*}$outside -max 3.0 [get_ports link*_ready]
  set_output_delay {*}$outside -min 0.0 [get_ports link*_ready]

  # DAQ serializer, south edge
  set_input_delay {*}$outside -max 3.4 [get_ports daq_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports daq_ready]
  set daq_outputs [get_ports {daq_data* daq_valid daq_last}]
  set_output_delay {*}$outside -max 3.4 $daq_outputs
  set_output_delay {*}$outside -min 0.0 $daq_outputs

  # Register port and MBIST, west edge
  set control_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* mbist_start}]
  set_input_delay {*}$outside -max 4.1 $control_inputs
  set_input_delay {*}$outside -min 0.0 $control_inputs
  set control_outputs [get_ports {reg_ack reg_rdata* mbist_done mbist_fail}]
  set_output_delay {*}$outside -max 4.1 $control_outputs
  set_output_delay {*}$outside -min 0.0 $control_outputs

  # Scan ends, west edge
  # Outside shift the chain ends carry nothing, since scan_en holds every scan flop
  # on its data input. They count from the clock edge, which gives them the hold
  # check of shift, and their setup side takes the bound that shift leaves them, the
  # shift period less the tester's 40%. The bound ignores the clock's latency, so one
  # core period was missed by 1.16 ns in flat timing, through a lane's hold delay
  # cells ahead of its first scan flop. The bound waits for the flow to stitch the
  # chains, since until then the RTL ties the ends off and it would match no path.
  set scan_bound [expr {0.6 * 40.0}]
  set_input_delay {*}$outside 0.0 [get_ports scan_in*]
  set_output_delay {*}$outside 0.0 [get_ports scan_out*]
  if {[llength [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]]} {
    set_max_delay -ignore_clock_latency $scan_bound -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency $scan_bound -to [get_ports scan_out*]
  }

  # Reset
  # rst_n is asserted asynchronously and only clears the synchronizer beside its pin,
  # which releases it on the clock. So it gets no hold check, and a bound of 2 ns that
  # keeps the synchronizer at the pin.
  set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

} else {

  # While shifting the tester drives and strobes every port, which gets 40% of
  # the period. With test_mode high, rst_n reaches every register directly and
  # is timed here.
  set tester_budget [expr {0.4 * $timing_period}]
  set tester_inputs [get_ports {rst_n link*_data* link*_valid daq_ready reg_req reg_we
    reg_addr* reg_wdata* mbist_start scan_in*}]
  set_input_delay {*}$outside -max $tester_budget $tester_inputs
  set_input_delay {*}$outside -min 0.0 $tester_inputs
  set_output_delay {*}$outside -max $tester_budget [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]

}
