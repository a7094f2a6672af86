# Detailed route on the global routes that the database holds
source flow/load_corners.tcl
read_db $build/6_1_global.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/clock_wires.tcl
file mkdir $build/reports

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

# Detailed route
detailed_route -output_drc $build/reports/6_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_route_antennas.rpt
report_design_area
write_db $build/6_route.odb

# Timing with extracted parasitics
# The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_corners "Detailed route, extracted"
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  > $build/reports/6_route_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $build/reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_route_drv.rpt
