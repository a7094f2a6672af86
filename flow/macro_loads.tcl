# Macro outputs over their capacitance limit, buffered on the routed database
# The ECO rounds hold a macro's pins to 0.9 of their Liberty limits on the
# sign-off's parasitics of the database before them (flow/signoff_eco.tcl),
# but a round's own route can lengthen a net that it judged. In lane 33 the
# last round left g_buffer[0].u_buffer.u_macro/A_DOUT[32], whose one load is
# the capture register beside the lane's output pin 229 um away, at 69.07 fF
# against the macro's 64 fF, and the sign-off's electrical check failed in
# every mode at the slow corner. This stage extracts the database as the
# views do (the kit's nominal rules, capacitance times 1.12 at the slow
# corner), and gives each macro output whose net is over 0.9 of the macro's
# smallest max_capacitance a buffer beside the pin, which then drives the
# loads. Only the new buffers move; the nets they split are routed again.
# The stage then extracts again and stops if any macro output is still over.
# Extraction rewrites the wires in memory (the router then refuses them as
# non-orthogonal, DRT-1010), so each step is a session of its own, named by
# LOADS_STEP: "judge" extracts LOADS_IN and writes the macro outputs over the
# margin to LOADS_LIST, and with LOADS_CHECK set fails if there is any;
# "buffer" reads LOADS_IN and LOADS_LIST and writes LOADS_OUT.
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set_thread_count $threads

read_liberty $cell_lib(slow)
foreach macro $sram_macros {
  read_liberty [sram_lib $macro slow]
}
read_db $::env(LOADS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 0.9
set buffer_master sg13g2_buf_4

# Each macro's smallest max_capacitance at the slow corner, in pF
set limits [dict create]
foreach macro $sram_macros {
  set channel [open [sram_lib $macro slow]]
  set text [read $channel]
  close $channel
  set loads [lmap {-> value} [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.]+)"?\s*;} $text] {set value}]
  if {![llength $loads]} {
    error "[sram_lib $macro slow] gives no max_capacitance"
  }
  dict set limits $macro [tcl::mathfunc::min {*}$loads]
}

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  set spef $::env(BUILD)/reports/macro_loads.spef
  write_spef $spef
  read_spef $spef
}

# Macro outputs over the margin: {iterm load_pF limit_pF}
proc over {} {
  set result {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::limits $master]} {
      continue
    }
    set limit [dict get $::limits $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      set load [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}]
      if {$load > $::margin * $limit} {
        lappend result [list $iterm $load $limit]
      }
    }
  }
  return $result
}

file mkdir $::env(BUILD)/reports
set step $::env(LOADS_STEP)
if {$step eq "judge"} {
  extract
  set found [over]
  set channel [open $::env(LOADS_LIST) w]
  foreach item $found {
    lassign $item iterm load limit
    puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $load $limit]
    puts [format "Macro loads: %s/%s drives %.2f fF against %.2f fF" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {$load * 1e3}] [expr {$limit * 1e3}]]
  }
  close $channel
  puts "Macro loads: [llength $found] macro outputs over $margin of their limit"
  if {[info exists ::env(LOADS_CHECK)] && [llength $found]} {
    error "[llength $found] macro outputs over $margin of their limit"
  }
  exit
} elseif {$step ne "buffer"} {
  error "LOADS_STEP is $step, not judge or buffer"
}

set found {}
set channel [open $::env(LOADS_LIST)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line inst_name pin load limit
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "no pin $inst_name/$pin in $::env(LOADS_IN)"
  }
  lappend found [list $iterm $load $limit]
}
close $channel
if {![llength $found]} {
  write_db $::env(LOADS_OUT)
  exit
}
remove_fillers
global_route -start_incremental
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set master [[ord::get_db] findMaster $buffer_master]
if {$master eq "NULL"} {
  error "no master $buffer_master"
}
set touched {}
set added {}
set serial 0
foreach item $found {
  lassign $item iterm load limit
  set inst [$iterm getInst]
  set net [$iterm getNet]
  while {[$block findInst macro_load_$serial] ne "NULL" || [$block findNet macro_load_${serial}_net] ne "NULL"} {
    incr serial
  }
  set name macro_load_$serial
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType SIGNAL
  set sinks {}
  foreach sink [$net getITerms] {
    if {$sink ne $iterm && [$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  # beside the pin, outside the macro on the side where the pin lies
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set box [$inst getBBox]
  set step [expr {3 * $dbu}]
  if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
    set y [expr {[$box yMax] + $step}]
  } else {
    set y [expr {[$box yMin] - $step - [$master getHeight]}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend touched [$net getName] [$out getName]
  puts [format "Macro loads: %s/%s drove %.2f fF against %.2f fF; %s takes its %d loads" \
    [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e3}] [expr {$limit * 1e3}] $name [llength $sinks]]
}
detailed_placement
check_placement -verbose
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach buffer $added {
  lassign [$buffer getLocation] x y
  puts [format "Macro loads: %s at (%.2f, %.2f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $::env(BUILD)/reports/11_loads_drc.rpt -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets} {
  error "$antenna_nets antenna violations after the macro load buffers"
}
write_db $::env(LOADS_OUT)
