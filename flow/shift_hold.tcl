# Hold in the shift mode, on the sign-off's parasitics, ahead of the ECO
# Every other stage times the functional mode, where rst_n has no hold check.
# In shift, rst_n reaches the reset synchronizer's first stage directly and is
# timed against the registers' mean clock arrival; top 26's synchronizer was
# clocked 0.77 ns after that mean and failed removal by 0.374 ns at the slow
# corner. This stage reads ECO_IN and the SPEF files of ECO_SPEF with the
# constraints of shift, puts a delay cell ahead of each pin that rst_n reaches
# short of a hold margin, and routes the changed nets globally. It writes
# SHIFT_OUT, which the ECO (flow/signoff_eco.tcl) then takes in place of the
# routed database, with the same SPEF files: only the changed nets lack theirs.

source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set build $::env(BUILD)
set corners {slow typ fast}
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef [sram_lef $macro]
}
foreach block $hard_blocks {
  read_lef $block_dir($block)/$block.lef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach macro $sram_macros {
    read_liberty -corner $corner [sram_lib $macro $corner]
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $block_dir($block)/${block}_$corner.lib
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC)
if {$timing_mode ne "shift"} {
  error "the constraints were read in mode $timing_mode, not shift"
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl
source flow/clock_wires.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
set report $build/reports/[file rootname [file tail $::env(SHIFT_OUT)]]

foreach corner $corners {
  regexp {sg13g2_stdcell_(.*)\.lib$} [file tail $cell_lib($corner)] -> corner_name
  set spef $::env(ECO_SPEF)/$corner_name.spef
  if {![file exists $spef]} {
    error "no sign-off parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}

proc report_hold {title} {
  foreach corner $::corners {
    puts "$title, $corner corner"
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
  }
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}
report_hold "Shift, routed, with the sign-off's parasitics"
report_checks -path_delay min -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  -group_path_count 3 > ${report}_before_hold.rpt

# Only paths from rst_n are repaired here. Every other path of shift has the
# same clock, the same port budgets and, with scan_en high, the scan inputs
# in place of the data inputs, and the ECO repairs hold on the functional
# paths with their setup in view; a delay cell put in here sees no functional
# setup. Through top 27's routed database, hold repair of all of shift with a
# margin of 0.1 ns put in 141 buffers on register port outputs and lane link
# inputs. The margin covers the wires of the new cells, which have no SPEF.
set shift_hold_margin 0.10
set reset_port [get_ports rst_n]

remove_fillers
global_route -start_incremental

# A delay cell ahead of each pin from rst_n under the margin, for up to three
# rounds. The shift period leaves these paths several ns of recovery slack,
# and in the functional mode rst_n has 2 ns to reach its synchronizer.
set hold_cell_count 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -from $reset_port -path_delay min -slack_max $shift_hold_margin \
      -group_path_count 1000 -sort_by_slack] {
    set pin [$path_end pin]
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup < 1.0} {
      puts [format "Shift: hold at %s left, its recovery slack is %.3f ns" $name $setup]
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    set net [[$db_pin getNet] getName]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $hold_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name shift_hold_delay -net_name shift_hold_delay_net
    puts [format "Shift: a delay cell ahead of %s" $name]
    incr hold_cell_count
  }
  puts "Shift: hold round $round, [llength $pins] pins from rst_n under the margin"
}
puts "Shift: $hold_cell_count delay cells for hold"
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file ${report}_congestion.rpt} message]} {
  write_db ${report}_failed.odb
  error "global route of the shift hold repair left overflow: $message"
}
report_hold "Shift, after hold repair"
write_db $::env(SHIFT_OUT)
