# Global route, timing repair, antennas and filler cells
source flow/load_corners.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/clock_wires.tcl
set_dont_use $dont_use_cells

source flow/via_rc.tcl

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

# Antenna cells at the input pins
# The top's wires reach these pins only once the lane is placed in the top,
# and the lane's abstract has no antenna figures, so no repair at either
# level sees them charge the gates inside. Each input gets a diode beside its
# pin, which the lane's own route joins on the lower metals.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set diode_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$port getName] in $clock_ports} {
    continue
  }
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$box xCenter], [$core xMax] - [$diode_master getWidth]))}]
  if {[$box yCenter] > [$core yCenter]} {
    set y [expr {[$core yMax] - $row_height}]
  } else {
    set y [$core yMin]
  }
  set inst [odb::dbInst_create $block $diode_master pin_antenna_$diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diode_count
}
puts "Antenna cells at the input pins: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# Global route
# Metal2 and Metal3, crowded by the cells' pins, keep the least capacity. A
# route with overflow stops here with its congestion report, because the
# detailed router would not finish it.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/6_congestion.rpt} message]} {
  write_db $build/6_1_global_failed.odb
  error "global route left overflow, see $build/reports/6_congestion.rpt: $message"
}
write_guides $build/6_route.guide

# Timing at the global route
# Setup reads up to 0.8 ns worse on the global routes than after the tree
# (lane 14). A miss of up to 15% of the period is repaired here, setup and
# hold at both corners; a larger one stops the stage.
# Repair aims 0.1 ns above zero, which the extraction has taken back before.
set setup_margin 0.1
estimate_parasitics -global_routing
report_corners "Global route"
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < -0.15 * $clock_period * 1e-9} {
  write_db $build/6_1_global_failed.odb
  error [format "setup slack of %.3f ns at the global route" [expr {$setup_slack * 1e9}]]
}
if {$setup_slack < $setup_margin * 1e-9 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair.rpt} message]} {
    write_db $build/6_1_global_failed.odb
    error "global route after repair left overflow: $message"
  }
  estimate_parasitics -global_routing
  report_corners "Global route after repair"
}
write_guides $build/6_route.guide

# Antennas
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose

# Filler cells
# Decap cells are left out, because they break the kit's Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $build/6_1_global.odb

