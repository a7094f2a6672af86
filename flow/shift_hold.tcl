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

# The tester's rst_n joins the synchronizer's output at the bypass multiplexer,
# and from there both share the reset tree. A delay cell on the tree would also
# slow the functional reset, whose recovery is the tighter (top 30 missed it by
# 0.383 ns with six delay cells on the tree). So a pin reached through the
# multiplexer gets the delay on the multiplexer's rst_n input, one cell a round.
# In the functional mode that input still ends a path from rst_n, under its
# bound of 2 ns, so it takes two cells at most (0.64 ns each at the slow
# corner). Beyond them, and where rst_n reaches a pin directly, the pin gets a
# cell just ahead of it if its recovery slack can carry one. The
# synchronizer's own reset pins are under that bound too, so a path from
# rst_n takes two delay cells at most: top 30's synchronizer had two, and its
# path took 1.473 ns at the slow corner against 1.783 ns.
set direct_cells_allowed 2
set merge_cells_allowed 2
set merge_cell_count 0
set merge_pins {}
proc from_synchronizer {net} {
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return 0
    }
    set inst [$source getInst]
    if {[string match "u_reset_sync.stage*" [$inst getName]]} {
      return 1
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
proc delay_point {path_end} {
  if {$::merge_cell_count >= $::merge_cells_allowed} {
    return [$path_end pin]
  }
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![$db_pin isInputSignal] || [[[$db_pin getInst] getMaster] isSequential]} {
      continue
    }
    foreach iterm [[$db_pin getInst] getITerms] {
      if {$iterm ne $db_pin && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [from_synchronizer [$iterm getNet]]} {
        lappend ::merge_pins $pin
        return $pin
      }
    }
  }
  return [$path_end pin]
}

set hold_cell_count 0
set path_cells {}
for {set round 1} {$round <= 8} {incr round} {
  set pins {}
  set short 0
  foreach path_end [find_timing_paths -from $reset_port -path_delay min -slack_max $shift_hold_margin \
      -group_path_count 1000 -sort_by_slack] {
    incr short
    set cells 0
    foreach path_pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $path_pin]
      if {$db_pin ne "NULL" && [$db_pin isOutputSignal]
          && [[[$db_pin getInst] getMaster] getName] eq $hold_cell} {
        incr cells
      }
    }
    dict set path_cells [get_full_name [$path_end pin]] $cells
    set pin [delay_point $path_end]
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {[lsearch -exact $merge_pins $pin] >= 0} {
      incr merge_cell_count
    } else {
      set setup [get_property $pin slack_max]
      if {$setup < 1.0} {
        puts [format "Shift: hold at %s left, its recovery slack is %.3f ns" $name $setup]
        continue
      }
      set cells [dict get $path_cells $name]
      if {$cells >= $direct_cells_allowed} {
        puts "Shift: hold at $name left, its path from rst_n has $cells delay cells"
        continue
      }
    }
    lassign [$db_pin getAvgXY] found x y
    set net [[$db_pin getNet] getName]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $hold_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name shift_hold_delay -net_name shift_hold_delay_net
    puts [format "Shift: a delay cell ahead of %s" $name]
    incr hold_cell_count
  }
  puts "Shift: hold round $round, $short pins from rst_n under the margin, [llength $pins] delay cells"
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
