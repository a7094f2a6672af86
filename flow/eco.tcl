# Timing, electrical and antenna ECO on the routed level
# Each corner's parasitics are extracted as the sign-off extracts them: the
# technology LEF's via resistances, the kit's rules, and capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one. Cells over their
# capacitance or slew limits are buffered, clock buffers over the fanout limit
# are split, hold is repaired at both corners and setup where it misses, and
# antenna violations get diodes. The detailed route is then run again.
source flow/load_corners.tcl
foreach block $hard_blocks {
  read_lef $block_dir($block)/$block.lef
  foreach corner $corners {
    read_liberty -corner $corner $block_dir($block)/${block}_$corner.lib
  }
}
read_db $build/6_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cut_resistance {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cut_resistance $layer [$layer getResistance]
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl
source flow/clock_wires.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
define_process_corner -ext_model_index 0 X

proc report_corners {title} {
  foreach corner $::corners {
    puts "$title, $corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
  }
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# setRC.tcl sets the via resistances for the wire estimate, so the LEF's come
# back for each extraction.
proc read_parasitics {name} {
  set estimate {}
  foreach {layer ohms} $::cut_resistance {
    lappend estimate $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::build/${name}_$corner.spef
  }
  foreach {layer ohms} $estimate {
    $layer setResistance $ohms
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}

read_parasitics 6_route
report_corners "Routed"
set antenna_nets [check_antennas -report_file $build/reports/6_eco_antennas_before.rpt]

set max_fanout 8
proc compare_x {a b} {
  return [expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}]
}
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# Edits
remove_fillers
global_route -start_incremental
repair_design -verbose

# Clock buffers over the fanout limit
# A driver's sinks go to new buffers of at most eight each, so every sink
# keeps the same number of stages.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $max_fanout} {
    continue
  }
  set groups [expr {([llength $sinks] + $max_fanout - 1) / $max_fanout}]
  set sinks [lsort -command compare_x $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $sinks [expr {$group * [llength $sinks] / $groups}] \
      [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set pins [lmap iterm $part {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [centre $part] x y
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split
  }
  puts "ECO: clock net [$net getName] with [llength $sinks] sinks split into $groups"
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

puts "ECO: $antenna_nets antenna violations before"
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt} message]} {
  write_db $build/6_eco_failed.odb
  error "global route of the ECO left overflow: $message"
}
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 5
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Every signal wire is routed again on the global routes. Read back, the
# router's own wires stopped it at off-track macro and port pins (DRT-1010)
# and at untouched pins whose access points had moved (DRT-1231).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build/reports/6_eco_antennas.rpt]
report_design_area
write_db $build/6_final.odb
puts "ECO: $antenna_nets antenna violations after"

# Timing of the final database
read_parasitics 6_final
report_corners "After the ECO"
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  > $build/reports/6_final_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/reports/6_final_hold.rpt
sta::redirect_file_begin $build/reports/6_final_drv.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
