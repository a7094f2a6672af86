# Flat timing of the top with its lanes' netlists and parasitics, in one mode at one corner

source flow/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set top_run [setting TOP_RUN build/signoff/zsd_top]
set lane_run [setting LANE_RUN build/signoff/zsd_lane]
set sdc [setting SDC sdc/zsd_top.sdc]
set out [setting OUT build/checks/flat_timing]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist}

file mkdir $out
set row_file $out/${mode}_$corner.row
set report_file $out/${mode}_$corner.rpt
file delete -force $row_file $report_file

# Result row
# A session that stops for any reason leaves a row that says why, so that the
# table shows every mode and corner.
proc finish {result {reason ""}} {
  global mode corner row_file
  if {$result eq "pass"} {
    set text [format "%-6s %-6s %9.3f %9.3f %9.3f %9.3f  pass" $mode $corner \
      $::slack(setup) $::tns(setup) $::slack(hold) $::tns(hold)]
  } else {
    set figures {}
    foreach side {setup hold} {
      foreach figure [list ::slack($side) ::tns($side)] {
        if {[info exists $figure]} {
          lappend figures [format %.3f [set $figure]]
        } else {
          lappend figures -
        }
      }
    }
    set text [format "%-6s %-6s %9s %9s %9s %9s  FAIL %s" $mode $corner {*}$figures $reason]
  }
  set stream [open $row_file w]
  puts $stream $text
  close $stream
  puts $text
  exit [expr {$result ne "pass"}]
}

if {[catch {

  if {$corner ni {slow fast}} {
    error "CORNER is $corner, and the corners are slow and fast"
  }
  if {$mode ni {func mbist shift}} {
    error "MODE is $mode, and the modes are func, mbist and shift"
  }

  # Inputs
  # Sign-off names each corner's parasitics after the kit's corner, which is
  # the cell library's name without its prefix.
  set spef_name [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail $cell_lib($corner)] {\1}].spef
  # LIB_DIR times cells and macros with the Liberty files of the same names in
  # another folder, such as those that sign-off reads, to tell their share of
  # a difference in slack.
  set libraries [list $cell_lib($corner)]
  foreach macro $macros {
    lappend libraries [sram_lib $macro $corner]
  }
  if {[setting LIB_DIR ""] ne ""} {
    set libraries [lmap library $libraries {file join $::env(LIB_DIR) [file tail $library]}]
  }
  set top_netlist $top_run/layout/final.v
  set lane_netlist $lane_run/layout/final.v
  set top_spef $top_run/parasitics/$spef_name
  set lane_spef $lane_run/parasitics/$spef_name
  foreach file [concat $libraries $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }

  # Netlists
  # The lane is linked as a module from its own netlist, so no Liberty cell
  # of that name may be loaded.
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $lane_netlist
  read_verilog $top_netlist
  sta::redirect_string_begin
  catch {link_design -no_black_boxes zsd_top}
  set messages [sta::redirect_string_end]
  if {![sta::network_is_linked]} {
    error "zsd_top does not link: [lindex [split [string trim $messages] \n] 0]"
  }
  foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || [get_property $instance ref_name] ne "zsd_lane"
        || ![get_property $instance is_hierarchical] || ![llength [get_cells -quiet $lane/*]]} {
      error "$lane is not a linked zsd_lane module with cells"
    }
  }
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
      lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
  }

  # Parasitics
  # A driver that read_spef could not annotate counts only where its net has
  # a load. Dangling tie cells and the tree's dummy loads have none.
  sta::redirect_string_begin
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  set messages [sta::redirect_string_end]
  if {[regexp -line {^(Warning|Error).*not found.*$} $messages line]} {
    error "the parasitics do not fit the netlists: $line"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  if {$partial} {
    error "$partial drivers are partially annotated"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
      # An input port that nothing reads has no net in the SPEF.
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        set net NULL
      }
    } else {
      error "report_parasitic_annotation names $name, which is neither pin nor port"
    }
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics: [lrange $loaded 0 4]"
  }
  puts "parasitics: $unannotated drivers without parasitics, none of them loaded"

  # Constraints
  # The same order and settings as sign-off's own timing: parasitics, the
  # helper, a built tree, then the level's SDC with every clock propagated.
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1

  # Port budgets
  # They count from the register that the top's sign-off chose nearest its
  # registers' mean clock arrival in the same mode and corner, as the top's
  # hand-off constraints do. Sign-off reads each lane as a block and leaves its
  # registers out of the mean; with them in, the mean moved 0.19 ns earlier at
  # the fast corner in shift (top 41), a budget that nobody is given.
  set effective $top_run/timing/$mode/[file rootname $spef_name]/effective.sdc
  if {![file readable $effective]} {
    error "$effective is missing"
  }
  set stream [open $effective]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
  close $stream
  if {[llength $references] != 1} {
    error "$effective names [llength $references] reference pins for the port budgets, not one"
  }
  regexp {\{([^\}]+)\}} [lindex $references 0] -> ::port_reference_pin
  puts "port budgets from $::port_reference_pin, as in the top's sign-off"
  source /opt/signoff/sdc.tcl
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  if {![llength [all_clocks]]} {
    error "$sdc defines no clock in $mode"
  }

  # Slack
  foreach {side delay} {setup max hold min} {
    sta::redirect_string_begin
    report_worst_slack -$delay -digits 4
    report_tns -$delay -digits 4
    set text [sta::redirect_string_end]
    if {![regexp "worst slack $delay (\[-0-9.eINF]+)" $text -> worst]
        || ![regexp "tns $delay (\[-0-9.e]+)" $text -> total]} {
      error "cannot read the $side slack from: [string trim $text]"
    }
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      error "no $side path is timed"
    }
    set ::slack($side) $worst
    set ::tns($side) $total
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $report_file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 >> $report_file

} message]} {
  finish fail [lindex [split $message \n] 0]
}

set negative [lmap side {setup hold} {
  if {$::slack($side) >= 0} continue
  set side
}]
if {[llength $negative]} {
  finish fail "negative [join $negative " and "] slack"
}
finish pass
