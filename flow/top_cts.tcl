# Top clock tree: register tree, lane trunk and FIFO branch, then repair at both corners
source flow/load_corners.tcl
foreach block $hard_blocks {
  read_lef $block_dir($block)/$block.lef
  foreach corner $corners {
    read_liberty -corner $corner $block_dir($block)/${block}_$corner.lib
  }
}
source flow/clock_arrival.tcl
read_db $build/4_place.odb
source flow/lane_master.tcl
swap_lane_master zsd_lane $block_dir(zsd_lane)/zsd_lane.lef $build
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl
source flow/clock_wires.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane insertion delay
# The top's registers are clocked that much after the lanes' clk pins, so
# that a path between a lane and the top starts and ends on one clock edge.
# A view of a lane without its tree gives the delay of one unbuffered net
# instead, several ns, and is refused.
set lane_delay [lane_insertion_delay slow]
puts [format "Lane insertion delay from its slow view: %.3f ns" $lane_delay]
if {$lane_delay > $clock_period / 2} {
  error "the lane's view in $block_dir(zsd_lane) gives $lane_delay ns of insertion delay, so it comes from a lane without a clock tree"
}

# Lane and macro clock pins
# They stay off the clock net while the tree builder runs, which would
# otherwise balance them against the registers by its own measure.
set lane_clock_pins [lmap name $lanes {get_pins $name/clk}]
set memories [get_cells -filter is_memory]
set macro_clock_pins [get_pins -of_objects $memories -filter is_clock]
set clock_net [[$block findBTerm clk] getNet]
foreach pin [concat $lane_clock_pins $macro_clock_pins] {
  [sta::sta_to_db_pin $pin] disconnect
}

# Register tree
# The library's fanout limit of 8 holds on clock nets too, so leaves take 8
# sinks at most. Buffers stand every 100 um on the trunks, which run along
# the 4.8 mm strip: with 200 um, as in the lane, top 28's registers spread
# over 0.578 ns at the slow corner on the placement's estimate, and the
# tree's repair left -0.374 ns of setup; with 100 um, 0.488 ns and +0.002 ns
# from the same placement. -balance_levels alone left the tree as it was.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -balance_levels
report_cts

# insert_buffer appends a number to the names it is given, so each new net is
# found from the buffer it returns. Net names end in _net, since a net named
# like an instance makes its nodes in a SPEF file read as that instance's pins.
proc output_net {buffer} {
  return [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
}
proc input_pin {buffer} {
  return [get_pins -of_objects $buffer -filter "direction == input"]
}
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc mean_arrival {pins} {
  return [mean [lmap pin $pins {rise_arrival $pin}]]
}

# Tree buffers over the fanout limit
# The tree builder gives the first buffer of a gated clock up to 16 loads. Its
# loads are split from west to east among new buffers of eight loads at most.
set fanout_limit 8
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }
  set loads [lsort -real -index 1 [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]]
  set group_size [expr {int(ceil(double($count) / ceil(double($count) / $fanout_limit)))}]
  for {set first 0} {$first < $count} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set pins [lmap load $group {
      set iterm [lindex $load 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split_net
  }
  puts "Split the $count loads of [$inst getName]"
}

# The tree's roots, which delay stages for the registers will drive
set register_root_pins [lmap iterm [$clock_net getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
puts "Register tree roots: [llength $register_root_pins]"

# Clock root
# One buffer beside the clk port drives the register tree, the lane trunk and
# the FIFO branch, so that delay added to one branch leaves the others as they are.
foreach pin [concat $lane_clock_pins $macro_clock_pins] {
  [sta::sta_to_db_pin $pin] connect $clock_net
}
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {double([$port_box xCenter]) / $dbu}]
set root_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 2.0}]
set root [insert_buffer -net clk -load_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root_net]
set root_net [output_net $root]

# Lane trunk
# An H-tree: a buffer midway between the outer lanes' clk pins, a repeater
# halfway to each pair, a buffer midway between each pair, and a leaf under
# each lane's pin. Every lane's pin thus has the same buffers and the same
# length of wire behind it. The trunk runs along the strip's top rows.
set lane_pin_x [lmap pin $lane_clock_pins {lindex [pin_location $pin] 0}]
set lane_pin_y [lindex [pin_location [lindex $lane_clock_pins 0]] 1]
set trunk_y [expr {$lane_pin_y - 12.0}]
set lane_root [insert_buffer -net $root_net -load_pins $lane_clock_pins -buffer_cell sg13g2_buf_16 \
  -location [list [expr {$root_x + 10.0}] [expr {$root_y + 8.0}]] -buffer_name lane_clock_root \
  -net_name lane_clock_net]
set centre_x [mean $lane_pin_x]
set centre [insert_buffer -net [output_net $lane_root] -load_pins $lane_clock_pins \
  -buffer_cell sg13g2_buf_16 -location [list $centre_x $trunk_y] \
  -buffer_name lane_clock_centre -net_name lane_clock_centre_net]
foreach pair {{0 1} {2 3}} {
  set pins [lmap index $pair {lindex $lane_clock_pins $index}]
  set pair_x [mean [lmap index $pair {lindex $lane_pin_x $index}]]
  set pair_buffer [insert_buffer -net [output_net $centre] -load_pins $pins -buffer_cell sg13g2_buf_16 \
    -location [list $pair_x $trunk_y] -buffer_name lane_clock_pair -net_name lane_clock_pair_net]
  insert_buffer -net [output_net $centre] -load_pins [input_pin $pair_buffer] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {($centre_x + $pair_x) / 2}] $trunk_y] \
    -buffer_name lane_clock_repeater -net_name lane_clock_repeater_net
  foreach pin $pins {
    insert_buffer -net [output_net $pair_buffer] -load_pins $pin -buffer_cell sg13g2_buf_8 \
      -location [list [lindex [pin_location $pin] 0] [expr {$lane_pin_y - 8.0}]] \
      -buffer_name lane_clock_leaf -net_name lane_clock_leaf_net
  }
}

# FIFO branch
# A root beside the clk port feeds one buffer beside each FIFO's clock pins,
# through a repeater midway where the FIFO stands over 400 um away.
set macro_root [insert_buffer -net $root_net -load_pins $macro_clock_pins -buffer_cell sg13g2_buf_8 \
  -location [list [expr {$root_x - 10.0}] [expr {$root_y + 8.0}]] -buffer_name macro_clock_root \
  -net_name macro_clock_net]
foreach memory $memories {
  set pins [get_pins -of_objects $memory -filter is_clock]
  set box [[sta::sta_to_db_inst $memory] getBBox]
  lassign [pin_location [lindex $pins 0]] pin_x pin_y
  set leaf_y [expr {double([$box yMin]) / $dbu - 8.0}]
  set leaf [insert_buffer -net [output_net $macro_root] -load_pins $pins -buffer_cell sg13g2_buf_4 \
    -location [list $pin_x $leaf_y] -buffer_name macro_clock_leaf -net_name macro_clock_leaf_net]
  if {abs($pin_x - $root_x) + abs($leaf_y - $root_y) > 400.0} {
    insert_buffer -net [output_net $macro_root] -load_pins [input_pin $leaf] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {($pin_x + $root_x) / 2}] [expr {($leaf_y + $root_y) / 2}]] \
      -buffer_name macro_clock_repeater -net_name macro_clock_repeater_net
  }
}

# Delay ahead of the register tree, or of the lane trunk, a stage at a time
# beside the clk port, until the registers' mean is within 0.05 ns of the
# lanes' clk pins plus the lanes' insertion delay plus a lead at the slow
# corner, or one stage past it. Each stage drives the branch's roots, so it is
# a strong buffer.
# The lanes' registers are clocked lane_lead ahead of the top's. Top 26's
# sign-off run missed setup only on lane outputs to the builder (-0.859 ns)
# and hold only on lane inputs fed straight from ports (-0.049 ns at the fast
# corner), whose dont_touch nets take no delay cell and whose budgets count
# from the top registers' mean; both gain from the lead. It costs the top's
# paths into the lanes, whose worst setup slack there was +1.361 ns, and the
# lanes' paths into the top, whose worst hold slack was +0.156 ns at the fast
# corner, where the lead is about half as long.
set lane_lead 0.20
set stage 0
set previous {}
set register_feed $root_net
set lane_feed $root_net
while {1} {
  estimate_parasitics -placement
  set register_mean [mean [register_arrivals]]
  set lane_arrival [mean_arrival $lane_clock_pins]
  set offset [expr {$lane_arrival + $lane_delay + $lane_lead - $register_mean}]
  puts [format "Balance with %d delay stages: lanes' clk pins %.3f ns, registers' mean %.3f ns, %.3f ns from the lead of %.2f ns" \
    $stage $lane_arrival $register_mean $offset $lane_lead]
  if {abs($offset) <= 0.05 || ($previous ne "" && ($offset > 0) != ($previous > 0))} {
    break
  }
  if {$stage >= 40} {
    error "the register tree and the lane trunk do not balance"
  }
  incr stage
  if {$offset > 0} {
    set delay [insert_buffer -net $register_feed -load_pins $register_root_pins -buffer_cell sg13g2_buf_8 \
      -location [list $root_x [expr {$root_y + 4.0 * $stage}]] \
      -buffer_name register_clock_delay -net_name register_clock_delay_net]
    set register_feed [output_net $delay]
  } else {
    set delay [insert_buffer -net $lane_feed -load_pins [input_pin $lane_root] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$root_x + 10.0}] [expr {$root_y + 4.0 * $stage}]] \
      -buffer_name lane_clock_delay -net_name lane_clock_delay_net]
    set lane_feed [output_net $delay]
  }
  set previous $offset
}

# Delay ahead of the FIFO branch until it is no more than 1.05 ns ahead of
# the registers' mean at the slow corner. The macros' inputs need about 1 ns
# of hold there, as in the lane.
set macro_lead 1.05
set feed $root_net
set stage 0
while {1} {
  estimate_parasitics -placement
  set register_mean [mean [register_arrivals]]
  set macro_arrival [tcl::mathfunc::max {*}[lmap pin $macro_clock_pins {rise_arrival $pin}]]
  puts [format "FIFO branch with %d delay stages: %.3f ns, registers' mean %.3f ns, %.3f ns ahead" \
    $stage $macro_arrival $register_mean [expr {$register_mean - $macro_arrival}]]
  if {$register_mean - $macro_arrival <= $macro_lead} {
    break
  }
  incr stage
  set delay [insert_buffer -net $feed -load_pins [input_pin $macro_root] -buffer_cell sg13g2_buf_2 \
    -location [list [expr {$root_x - 10.0}] [expr {$root_y + 4.0 * $stage}]] \
    -buffer_name macro_clock_delay -net_name macro_clock_delay_net]
  set feed [output_net $delay]
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set lane_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input"]
set lane_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
proc report_corners {title} {
  foreach corner $::corners {
    puts "$title, $corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -to [get_pins -of_objects $::memories -filter "direction == input"] \
      -format end -group_path_count 3 -digits 3
    foreach path {max min} {
      report_checks -path_delay $path -scenes $corner -to $::lane_inputs -format end -group_path_count 3 -digits 3
      report_checks -path_delay $path -scenes $corner -through $::lane_outputs -format end -group_path_count 3 -digits 3
    }
  }
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_corners "Before repair"

# Slew and capacitance, then setup, then hold at both corners with a margin for routing
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
# Setup repair takes out repeaters where it can, which can leave a long net
# over its slew limit.
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "After repair"
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  -group_path_count 5 > $build/reports/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 -group_path_count 5 \
  > $build/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_cts_drv.rpt
report_design_area

write_db $build/5_cts.odb
