# Global and detailed placement, with design repair
source flow/load.tcl
load_database 3_pdn.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports

# Port buffers
# A port beside the hardened block that it feeds keeps its plain wire, because
# the block buffers its own pins and a buffer would land in the strip far away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set direct_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  set port_box [$port getBBox]
  set direct 1
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    set distance [expr {abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter])}]
    if {![[[$pin getInst] getMaster] isBlock] || $distance > $direct_port_distance * $dbu} {
      set direct 0
    }
  }
  if {$direct} {
    lappend direct_nets [get_nets [$net getName]]
  }
}
if {[llength $direct_nets]} {
  set_dont_touch $direct_nets
}
buffer_ports

# Global placement
global_placement -timing_driven {*}[expr {$place_routability ? "-routability_driven" : ""}] \
  -density $place_density
write_db $build/4_1_global.odb

# The floorplan's partial blockages only steer global placement. The
# legalizer would take them for hard ones.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan chains in placement order
# Four chains share the flops evenly, well under the longest chain allowed. The
# level's chains start at scan port scan_first_chain, but execute_dft_plan
# numbers ports from zero, so those ports carry other names while it runs.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_chain + $chain}]
  [$block findBTerm "scan_in\[$port\]"] rename chain_in_$chain
  [$block findBTerm "scan_out\[$port\]"] rename chain_out_$chain
}
set_dft_config -max_chains $scan_chains -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {chain_in_{}} -scan_out_name_pattern {chain_out_{}}
execute_dft_plan
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_chain + $chain}]
  [$block findBTerm chain_in_$chain] rename "scan_in\[$port\]"
  [$block findBTerm chain_out_$chain] rename "scan_out\[$port\]"
}
tee -file $build/reports/4_place_scan.rpt -quiet {report_dft_plan -verbose}

# No chain may end on a reset synchronizer, because the crossing check would then
# see its register drive a port. Such a register trades places with the one before it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[[expr {$scan_first_chain + $chain}]\]"]
  set last_net [$port getNet]
  set last [lindex [lmap iterm [$last_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set last_inst [$last getInst]
  if {![string match $chain_end_exclude [$last_inst getName]]} {
    continue
  }
  set last_scan_in [$last_inst findITerm SCD]
  set previous_net [$last_scan_in getNet]
  set previous [lindex [lmap iterm [$previous_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set previous_scan_in [[$previous getInst] findITerm SCD]
  set head_net [$previous_scan_in getNet]
  $last_scan_in disconnect
  $previous_scan_in disconnect
  $last_scan_in connect $head_net
  $previous_scan_in connect $last_net
  $port disconnect
  $port connect $previous_net
  puts "Chain $chain ends on [[$previous getInst] getName] in place of [$last_inst getName]"
}
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup at the placement's wire estimate
# The functional mode holds scan_en and test_mode at 0, which would leave their
# nets unbuffered across the block, so the case analysis is lifted while the
# design is repaired.
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup

# Legal placement
# No optimize_mirroring: it takes its candidates in the order of a hash table
# keyed by the nets' addresses in memory, so two runs of one commit mirrored
# 11,439 and 11,440 cells of the lane and the layouts parted from there. The
# 1.3% of wire length that it gained is not worth a build that does not repeat.
detailed_placement
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $build/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_place_drv.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/4_place.odb
