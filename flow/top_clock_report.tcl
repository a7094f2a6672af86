# Clock arrival at the top's registers, the lanes' clk pins and the FIFOs' clock pins, one corner a session
source flow/load.tcl
set database $::env(CLOCK_DB)
read_db $build/$database
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cut_resistance $layer [$layer getResistance]
  }
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl

# A routed database is extracted as the sign-off extracts it, with the
# technology LEF's via resistances and the kit's rules, capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one. A placed one is estimated.
# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again with the tree's clock once the wires have
# parasitics, and the parasitics again after the constraints' loads.
set block [ord::get_db_block]
set routed [expr {[llength [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" ? 1 : [continue]}}]] > 0}]
set spef $build/reports/[file rootname $database]_$corner.spef
if {$routed} {
  foreach {layer ohms} $cut_resistance {
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  read_spef $spef
  puts "Parasitics extracted from the routing"
} else {
  source flow/clock_wires.tcl
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Top registers, clock gates, lanes and macros aside
source flow/clock_arrival.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set register_arrivals [register_arrivals]
set mean [mean $register_arrivals]
set sorted [lsort -real $register_arrivals]
puts [format "%s registers: %d, insertion delay min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
  $corner [llength $register_arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
  [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

# Lanes
# A lane's registers see the clock its view's insertion delay after its clk pin.
set lane_delay [lane_insertion_delay $corner]
set lane_arrivals {}
foreach lane $lanes {
  set arrival [rise_arrival [get_pins $lane/clk]]
  lappend lane_arrivals $arrival
  puts [format "%s lane clock %s/clk: arrival %.3f ns, registers at %.3f ns, %+.3f ns from the top registers' mean" \
    $corner $lane $arrival [expr {$arrival + $lane_delay}] [expr {$arrival + $lane_delay - $mean}]]
}
set lane_sorted [lsort -real $lane_arrivals]
puts [format "%s lanes: insertion delay in the view %.3f ns, clk pins spread %.3f ns" \
  $corner $lane_delay [expr {[lindex $lane_sorted end] - [lindex $lane_sorted 0]}]]

# FIFO clock pins against the registers' mean
set memories [get_cells -filter is_memory]
foreach pin [get_pins -of_objects $memories -filter is_clock] {
  set arrival [rise_arrival $pin]
  puts [format "%s macro clock %s: arrival %.3f ns, %.3f ns ahead of the registers' mean" \
    $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
report_clock_skew -digits 3

# Worst paths of the corner
report_checks -path_delay max -format end -group_path_count 5 -digits 3
report_checks -path_delay min -format end -group_path_count 5 -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  > $build/reports/[file rootname $database]_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 \
  > $build/reports/[file rootname $database]_${corner}_hold.rpt

# Hold at the FIFOs' inputs, and paths into and out of the lanes
set macro_inputs [get_pins -of_objects $memories -filter "direction == input"]
report_checks -path_delay min -to $macro_inputs -format end -group_path_count 5 -digits 3
report_checks -path_delay max -to $macro_inputs -format end -group_path_count 3 -digits 3
set lane_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input"]
set lane_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
foreach path {max min} {
  report_checks -path_delay $path -to $lane_inputs -format end -group_path_count 3 -digits 3
  report_checks -path_delay $path -through $lane_outputs -format end -group_path_count 3 -digits 3
}
