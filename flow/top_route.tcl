# Top routing: antenna cells at the lanes' edges, global route, antennas, filler cells and detailed route
# ROUTE_FROM=detail starts again from the filled database of an earlier run,
# and ROUTE_TO=global stops after the global route's repair.
source flow/load_corners.tcl
source flow/top_channels.tcl
foreach block $hard_blocks {
  read_lef $block_dir($block)/$block.lef
  foreach corner $corners {
    read_liberty -corner $corner $block_dir($block)/${block}_$corner.lib
  }
}
set route_from global
if {[info exists ::env(ROUTE_FROM)]} {
  set route_from $::env(ROUTE_FROM)
}
if {$route_from eq "detail"} {
  read_db $build/6_2_fill.odb
} else {
  read_db $build/5_cts.odb
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl
source flow/clock_wires.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

if {$route_from ne "detail"} {

  # Chains of repeaters from the placement's setup repair
  # The placement's repair_timing strung 27 rebuffer cells in a row on the
  # builder's candidate_key path (top 27), 3.4 ns at the slow corner, and left
  # them there. Each rebuffer cell driven by another, or driving only
  # another, is taken out by name ahead of the global route: taken out inside
  # the incremental route of the repair, as top 27 did, they crashed the
  # global router on top 28 (a segmentation fault in GlobalRouter::removeNet).
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
      if {[$iterm getInst] ne $inst} {
        lappend neighbours [[$iterm getInst] getName]
      }
    }
    if {[llength [lsearch -all -glob $neighbours rebuffer*]]} {
      lappend chain [$inst getName]
    }
  }
  puts "Rebuffer cells in chains taken out: [llength $chain]"
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }

  # Antenna cells at the lanes' edges
  # The lane's abstract has no antenna figures, so check_antennas sees neither
  # a top wire that charges a gate inside a lane nor the lane's drivers that
  # would discharge a top gate. A diode goes beside each lane input that a top
  # cell drives, in the rows under the lane or above it, whichever edge has
  # the pin, and beside each top gate that a lane output drives.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_count 0
  proc add_diode {net x y} {
    set name "lane_antenna_$::diode_count"
    incr ::diode_count
    set inst [odb::dbInst_create $::block $::diode_master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
  foreach name $lanes {
    set lane [$block findInst $name]
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driven 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
        if {!$driven} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {2 * $y > [$lane_box yMin] + [$lane_box yMax]} {
          add_diode $net $x [expr {[$lane_box yMax] + 8.0 * $dbu}]
        } else {
          add_diode $net $x [expr {[$lane_box yMin] - 8.0 * $dbu}]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [[$load getInst] getLocation] x y
            add_diode $net $x $y
          }
        }
      }
    }
  }
  puts "Antenna cells at the lanes' edges: $diode_count"
  global_connect
  detailed_placement
  check_placement -verbose

  # Global route
  # A route with overflow stops here with its congestion report, because the
  # detailed router would not finish it.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  close_lane_channels
  pin_access
  if {[catch {global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $build/reports/6_congestion.rpt} message]} {
    write_db $build/6_1_global_failed.odb
    error "global route left overflow, see $build/reports/6_congestion.rpt: $message"
  }

  # Timing at the global route
  # Port budgets count from the registers' mean clock arrival, so the
  # constraints are read again with the tree's clock once the routes give the
  # wires parasitics, and the parasitics again after the constraints' loads.
  # The placement's buffer trees on wide fanouts, chains of sg13g2_buf_1, lose
  # about 0.6 ns once the wires are routed, so the design is repaired here and
  # the changed nets routed again. Detailed routing starts only with setup
  # missed by no more than 5% of the period, the placement's target.
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing
  report_corners "Global route"
  report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
    -group_path_count 5 > $build/reports/6_global_setup.rpt
  # Top 25 met setup here by 0.001 ns and missed it by 2.25 ns at sign-off,
  # 1.3 ns of that from the lane's final views and 0.4 ns from a tree
  # balanced on an older lane. The rest, and its 157 pins over slew and 56
  # over capacitance on the strip's long nets, is the estimate's, so repair
  # aims at margins of 0.2 ns and 20%.
  # Top 26's global routes against its sign-off extraction, net by net, gave
  # wire capacitance 1.31 times the estimate on nets of 100 to 300 um, 1.54
  # times on 300 um to 1 mm and 1.78 times above (0.63 to 0.95 below 100 um).
  # The strip's buses run long and side by side, and the extraction counts
  # their coupling. The repair therefore sees every layer's capacitance 1.5
  # times the platform's figure for slew, capacitance and setup repair.
  set capacitance_scale 1.5

  proc scale_capacitance {scale} {
    set channel [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance $r -capacitance [expr {$scale * $c}]
      }
    }
    close $channel
  }
  scale_capacitance $capacitance_scale
  estimate_parasitics -global_routing
  report_corners "Global route, capacitance times $capacitance_scale"
  # Long nets get repeaters every 1,000 um at most. Top 32's configuration
  # bus ran 3.4 mm from one sg13g2_buf_8 to lanes 1 to 3 along the strip:
  # the estimate here saw no pin over its slew limit on it, and sign-off's
  # extraction read 3.02 ns against 2.51 at its far end, a wire's delay that
  # grows with the square of its length and that no larger driver mends.
  set max_wire_length 1000
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
  # Hold is repaired on the platform's figures, since more capacitance would
  # hide hold misses.
  scale_capacitance 1.0
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners "Global route after repair"
  report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
    -group_path_count 5 > $build/reports/6_global_repair_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 3 -group_path_count 5 \
    > $build/reports/6_global_repair_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_global_drv.rpt
  # The gate stops a route that will not close. The global route's estimate
  # reads setup worse than the extracted layout, and the sign-off ECO rounds
  # buffer the slow single drives on the builder's candidate_key paths, so a
  # tenth of the period is allowed.
  set setup_slack [sta::worst_slack_cmd max]
  if {$setup_slack < -0.1 * $clock_period * 1e-9} {
    error [format "setup slack of %.3f ns at the global route" [expr {$setup_slack * 1e9}]]
  }
  write_db $build/6_1_global.odb
  # ROUTE_TO=global stops here, to judge a change at the global route.
  if {[info exists ::env(ROUTE_TO)] && $::env(ROUTE_TO) eq "global"} {
    exit
  }

  # Antennas
  repair_antennas sg13g2_antennanp -iterations 5
  check_placement -verbose

  # Filler cells
  # Decap cells are left out, because they break the kit's Metal1 spacing.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  write_db $build/6_2_fill.odb
}

# Detailed route
# It takes the layers of set_routing_layers.
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_route_antennas_first.rpt

# Antennas on the routed wires
# The repair at the global route left 20 nets over the ratio once routed, up to
# 1,102 against 200, so they are repaired again on the detailed routes, with
# the filler cells taken out for the diodes, and routed again.
remove_fillers
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_route_antennas.rpt
report_design_area

write_db $build/6_route.odb
