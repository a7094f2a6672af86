# Clock tree with an early branch for the macros, then repair at both corners
source flow/load_corners.tcl
source flow/clock_arrival.tcl
read_db $build/4_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl
source flow/clock_wires.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The tree builder would put the macros on a tree of their own, balanced to
# the registers. Their pins stay off the tree until it is built.
set memories [get_cells -filter is_memory]
set macro_clock_pins [get_pins -of_objects $memories -filter is_clock]
set clock_net [[$block findBTerm clk] getNet]
foreach pin $macro_clock_pins {
  [sta::sta_to_db_pin $pin] disconnect
}

# Register tree
# The library's fanout limit of 8 holds on clock nets too, so leaves take 8
# sinks at most. A buffer every 200 um on the trunks gave 1.82 ns of insertion
# delay at the slow corner, against 2.17 ns at 100 um, and the clock gates'
# enables lose that much less.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none
report_cts

# Macro branch
# A root buffer beside the clk pin feeds one buffer in each macro's channel,
# beside its clock pins. The macros' inputs need about 1 ns of hold at
# the slow corner, so the branch is clocked about 1 ns ahead of the registers'
# mean, and the read data gain the same time.
foreach pin $macro_clock_pins {
  [sta::sta_to_db_pin $pin] connect $clock_net
}
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {double([$port_box xCenter]) / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 2.0}]

# insert_buffer appends a number to the names it is given, so each new net is
# found from the buffer it returns.
proc output_net {buffer} {
  return [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
}
set root [insert_buffer -net clk -load_pins $macro_clock_pins -buffer_cell sg13g2_buf_8 \
  -location [list $root_x $root_y] -buffer_name macro_clock_root -net_name macro_clock]
set trunk [output_net $root]
foreach memory $memories {
  set pins [get_pins -of_objects $memory -filter is_clock]
  set box [[sta::sta_to_db_inst $memory] getBBox]
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found pin_x pin_y
  # The leaf stands 8 um off the macro's pin edge, in its channel.
  if {2 * $pin_y > [$box yMin] + [$box yMax]} {
    set leaf_y [expr {double([$box yMax]) / $dbu + 8.0}]
  } else {
    set leaf_y [expr {double([$box yMin]) / $dbu - 8.0}]
  }
  set buffer [insert_buffer -net $trunk -load_pins $pins -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($pin_x) / $dbu}] $leaf_y] \
    -buffer_name macro_clock_leaf -net_name macro_clock_leaf]
}

# Delay ahead of the root, a stage at a time, until the branch is no more than
# 1.05 ns ahead of the registers' mean at the slow corner
set macro_lead 1.05
set feed clk
set stage 0
while {1} {
  estimate_parasitics -placement
  set register_mean [mean [register_arrivals]]
  set macro_arrival [tcl::mathfunc::max {*}[lmap pin $macro_clock_pins {rise_arrival $pin}]]
  puts [format "Macro branch with %d delay stages: %.3f ns, registers' mean %.3f ns, %.3f ns ahead" \
    $stage $macro_arrival $register_mean [expr {$register_mean - $macro_arrival}]]
  if {$register_mean - $macro_arrival <= $macro_lead} {
    break
  }
  incr stage
  set delay [insert_buffer -net $feed -load_pins [get_pins -of_objects $root -filter "direction == input"] \
    -buffer_cell sg13g2_buf_2 -location [list $root_x [expr {$root_y + 4.0 * $stage}]] \
    -buffer_name macro_clock_delay -net_name macro_clock_delay]
  set feed [output_net $delay]
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc report_corners {title} {
  foreach corner $::corners {
    puts "$title, $corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -to [get_pins -of_objects $::memories -filter "direction == input"] \
      -format end -group_path_count 3 -digits 3
  }
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_corners "Before repair"

# Slew and capacitance with a margin for routing
# Routed, the macros' data outputs and the BIST address broadcast went over
# their limits (lane 13: the buffers' A_DOUT at 98 fF against 64 fF, A_BIST_ADDR
# at 1.07 ns against 0.60 ns).
repair_design -slew_margin 30 -cap_margin 30 -verbose

# Setup, then hold at both corners with a margin for routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "After repair"
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  > $build/reports/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_cts_drv.rpt
report_design_area

write_db $build/5_cts.odb
