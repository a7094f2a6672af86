# Lane cell area by stage and cause, from synthesis to the final database

source flow/kit.tcl
source flow/zsd_lane.tcl
suppress_message ORD 2011

set build build/zsd_lane
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set report_file build/checks/area_split.txt
if {[info exists ::env(AREA_SPLIT_OUT)]} {
  set report_file $::env(AREA_SPLIT_OUT)
}
# AREA_SPLIT_STAGES names fewer databases, such as the stages built so far.
set stages {2_floorplan 3_pdn 4_place 5_cts 6_1_global 6_route 6_final 7_eco 8_eco 9_eco 10_fanout}
if {[info exists ::env(AREA_SPLIT_STAGES)]} {
  set stages $::env(AREA_SPLIT_STAGES)
}

# Every input before any is read
foreach file [list 1_synth.v synth_stat.txt {*}[lmap stage $stages {string cat $stage .odb}]] {
  if {![file exists $build/$file]} {
    error "area split: $build/$file is missing"
  }
}

# Causes, in report order
set causes {
  mapping     "mapping buffers removed"
  logic       "synthesized logic"
  flops       "synthesized flops"
  scan        "scan replacement"
  tie         "tie cells"
  port        "port buffers"
  clock       "clock tree"
  skew        "useful-skew buffers"
  hold_macro  "hold cells, macro inputs"
  hold_other  "hold cells, elsewhere"
  placement   "repair_design in placement"
  design      "repair_design buffers"
  timing      "repair_timing buffers"
  electrical  "ECO electrical buffers"
  antenna     "antenna diodes"
  sizing      "resizing"
}
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]

# Cells that the flow adds, by instance name, first match
# Resizer names: buffer_ports input/output, timing-driven global placement
# place, repair_design wire/fanout/load_slew, repair_timing rebuffer/split/clone,
# hold repair hold. The rest are the flow's own names.
set name_rules {
  clock       {clkbuf* clkload* delaybuf* macro_clock_* clock_split* clock_clone*}
  skew        {skew_delay*}
  hold        {hold*}
  port        {input* output* port_buffer*}
  electrical  {electrical_buffer* fanout_buffer*}
  placement   {place*}
  design      {wire* fanout* load_slew* max_cap* max_length*}
  timing      {rebuffer* split* clone*}
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A hold cell counts at a macro input when it, or a chain of hold cells after
# it, drives a macro pin.
proc hold_side {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$next getMaster] isBlock]} {
        return hold_macro
      }
      if {$depth < 8 && [string match hold* [$next getName]] && [hold_side $next [expr {$depth + 1}]] eq "hold_macro"} {
        return hold_macro
      }
    }
  }
  return hold_other
}

proc added_category {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL" || [$master getName] eq "sg13g2_antennanp"} {
    return antenna
  }
  if {[lsearch -exact $::tie_masters [$master getName]] >= 0} {
    return tie
  }
  foreach {category patterns} $::name_rules {
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      if {$category eq "hold"} {
        return [hold_side $inst 0]
      }
      # A repair buffer on a clock net belongs to the tree.
      if {[lsearch -exact {placement design timing} $category] >= 0 && [on_clock_net $inst]} {
        return clock
      }
      return $category
    }
  }
  return ""
}

proc synthesized_category {master} {
  if {[lsearch -exact $::tie_masters $master] >= 0} {
    return tie
  }
  if {[string match sg13g2_*df* $master]} {
    return flops
  }
  return logic
}

proc count_of {cause} {
  return [expr {[dict exists $::final_count $cause] ? [dict get $::final_count $cause] : 0}]
}

# Master areas, in um2
set master_area {}
proc area {master} {
  set name [$master getName]
  if {![dict exists $::master_area $name]} {
    set dbu [[$master getLib] getDbUnitsPerMicron]
    dict set ::master_area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [dict get $::master_area $name]
}

# One stage against the one before
# Each instance keeps the category of the stage where it first appears. A
# stage's change is the area of the cells it adds, less the cells it removes,
# plus the area change of cells that keep their name and take another master.
set previous {}
set category {}
set scan_pairs {}
set sized_up 0
set sized_down 0
proc take_stage {stage block} {
  global previous category change
  set current {}
  set total 0.0
  set left_out {fillers 0 filler_area 0.0 taps 0 macros 0 macro_area 0.0}
  foreach cause [dict keys $::causes] {
    set change($stage,$cause) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [area $master]
    if {[$master isBlock]} {
      dict incr left_out macros
      dict set left_out macro_area [expr {[dict get $left_out macro_area] + $area}]
      continue
    }
    if {[$master isFiller] || $type eq "CORE_SPACER"} {
      dict incr left_out fillers
      dict set left_out filler_area [expr {[dict get $left_out filler_area] + $area}]
      continue
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict incr left_out taps
      continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    dict set current $name $master_name
    set total [expr {$total + $area}]

    if {![dict exists $category $name]} {
      if {$stage eq "1_synth"} {
        dict set category $name [synthesized_category $master_name]
        continue
      }
      set cause [added_category $inst]
      if {$cause eq ""} {
        error "area split: $name ($master_name) of $stage falls in no category"
      }
      dict set category $name $cause
      set change($stage,$cause) [expr {$change($stage,$cause) + $area}]
    } elseif {![dict exists $previous $name]} {
      set cause [dict get $category $name]
      set change($stage,$cause) [expr {$change($stage,$cause) + $area}]
    } elseif {[dict get $previous $name] ne $master_name} {
      set old [dict get $previous $name]
      set delta [expr {$area - [dict get $::master_area $old]}]
      if {[string match sg13g2_sdf* $master_name] && ![string match sg13g2_sdf* $old]} {
        set cause scan
        dict incr ::scan_pairs "$old $master_name"
      } else {
        set cause sizing
        if {$delta > 0} {
          incr ::sized_up
        } else {
          incr ::sized_down
        }
      }
      set change($stage,$cause) [expr {$change($stage,$cause) + $delta}]
    }
  }

  # Removed cells
  # The floorplan's remove_buffers takes out the buffers of logic mapping.
  dict for {name master_name} $previous {
    if {[dict exists $current $name]} {
      continue
    }
    set cause [dict get $category $name]
    if {$stage eq "2_floorplan" && $cause eq "logic" && [string match sg13g2_buf_* $master_name]} {
      set cause mapping
    }
    set change($stage,$cause) [expr {$change($stage,$cause) - [dict get $::master_area $master_name]}]
  }
  set previous $current
  dict set ::stage_total $stage $total
  dict set ::stage_count $stage [dict size $current]
  dict set ::stage_left_out $stage $left_out
  puts [format "%-11s %6d cells %10.1f um2" $stage [dict size $current] $total]
}

# Synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef [sram_lef $macro]
}
read_verilog $build/1_synth.v
link_design $design
set synth_block [ord::get_db_block]
take_stage 1_synth $synth_block
set synth_flops 0
set synth_flop_area 0.0
foreach inst [$synth_block getInsts] {
  set name [$inst getName]
  if {[dict exists $category $name] && [dict get $category $name] eq "flops"} {
    incr synth_flops
    set synth_flop_area [expr {$synth_flop_area + [area [$inst getMaster]]}]
  }
}
set synth_instances [llength [$synth_block getInsts]]
set synth_all_area [expr {[dict get $stage_total 1_synth] + [dict get $stage_left_out 1_synth macro_area]}]

# Databases, one at a time
set failures {}
foreach stage $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  set block [[$db getChip] getBlock]
  take_stage $stage $block
  if {$stage eq "2_floorplan"} {
    foreach property {synthesized_cell_area planned_cell_area} {
      set found [odb::dbDoubleProperty_find $block $property]
      set $property [expr {$found eq "NULL" ? "" : [$found getValue]}]
    }
  }
  if {$stage eq [lindex $stages end]} {
    set final_block $block
    set final_db $db
  } else {
    odb::dbDatabase_destroy $db
  }
}
set final [lindex $stages end]

# Registers behind the useful-skew buffers, macro pins behind hold cells
set skew_registers {}
set hold_macro_pins 0
foreach inst [$final_block getInsts] {
  set name [$inst getName]
  if {![dict exists $category $name]} {
    continue
  }
  set cause [dict get $category $name]
  if {$cause ne "skew" && $cause ne "hold_macro"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {$cause eq "skew" && ![string match skew_delay* [$next getName]]} {
        dict set skew_registers [$next getName] 1
      }
      if {$cause eq "hold_macro" && [[$next getMaster] isBlock]} {
        incr hold_macro_pins
      }
    }
  }
}

# Final database by category
set final_count {}
set final_area {}
set final_scan 0
set final_scan_area 0.0
set final_plain 0
foreach inst [$final_block getInsts] {
  set name [$inst getName]
  if {![dict exists $previous $name]} {
    continue
  }
  set cause [dict get $category $name]
  set area [area [$inst getMaster]]
  dict incr final_count $cause
  dict set final_area $cause [expr {([dict exists $final_area $cause] ? [dict get $final_area $cause] : 0.0) + $area}]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr final_scan
    set final_scan_area [expr {$final_scan_area + $area}]
  } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    incr final_plain
  }
}

# Checks
# Each stage's causes add up to its change, the base is the floorplan's own
# figure, and the final categories add up to the final area.
set stage_list [list 1_synth {*}$stages]
for {set index 1} {$index < [llength $stage_list]} {incr index} {
  set stage [lindex $stage_list $index]
  set step [expr {[dict get $stage_total $stage] - [dict get $stage_total [lindex $stage_list [expr {$index - 1}]]]}]
  set sum 0.0
  foreach cause [dict keys $causes] {
    set sum [expr {$sum + $change($stage,$cause)}]
  }
  if {abs($sum - $step) > 0.01} {
    lappend failures [format "%s: causes add up to %.2f um2, the stage changed by %.2f um2" $stage $sum $step]
  }
}
set base [expr {[dict get $stage_total 1_synth] + $change(2_floorplan,mapping)}]
if {$synthesized_cell_area eq ""} {
  lappend failures "2_floorplan.odb holds no synthesized_cell_area"
} elseif {abs($synthesized_cell_area - $base) > 0.5} {
  lappend failures [format "base of %.1f um2 against the floorplan's synthesized area of %.1f um2" \
    $base $synthesized_cell_area]
}
set stat [open $build/synth_stat.txt]
set stat_text [read $stat]
close $stat
if {![regexp {\n\s*([0-9]+)\s+\S+\s+cells\n} $stat_text -> stat_cells] || $stat_cells != $synth_instances} {
  lappend failures "synth_stat.txt does not count the $synth_instances instances of 1_synth.v"
}
regexp {Chip area for module '\\[^']+': ([0-9.]+)} $stat_text -> stat_area
# Growth over the base, and the part of it from the ECO stage (6_final) and
# from the sign-off ECO rounds
set growth {}
set growth_sum 0.0
set eco_stage {}
set eco_rounds {}
set eco_stage_sum 0.0
set eco_rounds_sum 0.0
foreach cause [dict keys $causes] {
  set sum 0.0
  set stage_part 0.0
  set rounds_part 0.0
  foreach stage $stages {
    if {$cause eq "mapping"} {
      continue
    }
    set sum [expr {$sum + $change($stage,$cause)}]
    if {$stage eq "6_final"} {
      set stage_part $change($stage,$cause)
    } elseif {[string match *_eco $stage]} {
      set rounds_part [expr {$rounds_part + $change($stage,$cause)}]
    }
  }
  dict set growth $cause $sum
  dict set eco_stage $cause $stage_part
  dict set eco_rounds $cause $rounds_part
  set growth_sum [expr {$growth_sum + $sum}]
  set eco_stage_sum [expr {$eco_stage_sum + $stage_part}]
  set eco_rounds_sum [expr {$eco_rounds_sum + $rounds_part}]
}
set final_total [dict get $stage_total $final]
if {abs($growth_sum - ($final_total - $base)) > 0.01} {
  lappend failures [format "causes add up to %.2f um2 of growth, the final area is %.2f um2 over the base" \
    $growth_sum [expr {$final_total - $base}]]
}
set final_sum 0.0
dict for {cause area} $final_area {
  set final_sum [expr {$final_sum + $area}]
}
if {abs($final_sum - $final_total) > 0.01} {
  lappend failures [format "categories add up to %.2f um2 of the final %.2f um2" $final_sum $final_total]
}

# Report
set out [open $report_file.new w]
puts $out "Lane cell area by stage and cause, um2, from $build"
puts $out "Fillers, tap cells and the macros are not cell area and are left out."
puts $out ""
set line [format "%-28s" "stage"]
foreach stage $stage_list {
  append line [format " %11s" $stage]
}
puts $out $line
foreach {key label} {count "cells" total "cell area"} {
  set line [format "%-28s" $label]
  foreach stage $stage_list {
    if {$key eq "count"} {
      append line [format " %11d" [dict get $stage_count $stage]]
    } else {
      append line [format " %11.1f" [dict get $stage_total $stage]]
    }
  }
  puts $out $line
}
set line [format "%-28s %11s" "change" ""]
for {set index 1} {$index < [llength $stage_list]} {incr index} {
  append line [format " %11.1f" [expr {[dict get $stage_total [lindex $stage_list $index]] \
    - [dict get $stage_total [lindex $stage_list [expr {$index - 1}]]]}]]
}
puts $out $line
foreach {cause label} $causes {
  set line [format "  %-26s %11s" $label ""]
  foreach stage $stages {
    append line [format " %11.1f" $change($stage,$cause)]
  }
  puts $out $line
}
puts $out ""
puts $out [format "Synthesis: %d instances and %.1f um2 with the macros (synth_stat.txt: %s, %s um2)" \
  $synth_instances $synth_all_area $stat_cells $stat_area]
puts $out [format "Base: %.1f um2 without the %.1f um2 of mapping buffers (floorplan: %.1f um2, planned final %.1f um2)" \
  $base [expr {-$change(2_floorplan,mapping)}] $synthesized_cell_area $planned_cell_area]
puts $out [format "Final %s: %.1f um2, %.1f um2 or %.3f times the base" \
  $final $final_total [expr {$final_total - $base}] [expr {$final_total / $base}]]
puts $out ""
puts $out [format "%-28s %7s %11s %11s %11s %11s %7s" "category in $final" cells area growth \
  "ECO stage" "ECO rounds" share]
foreach {cause label} $causes {
  if {$cause eq "mapping"} {
    continue
  }
  set count [count_of $cause]
  set area [expr {[dict exists $final_area $cause] ? [dict get $final_area $cause] : 0.0}]
  set cells_column [expr {[lsearch -exact {scan sizing} $cause] >= 0 ? "-" : $count}]
  set area_column [expr {[lsearch -exact {scan sizing} $cause] >= 0 ? "-" : [format %.1f $area]}]
  puts $out [format "%-28s %7s %11s %11.1f %11.1f %11.1f %6.1f%%" $label $cells_column $area_column \
    [dict get $growth $cause] [dict get $eco_stage $cause] [dict get $eco_rounds $cause] \
    [expr {100.0 * [dict get $growth $cause] / $growth_sum}]]
}
puts $out [format "%-28s %7d %11.1f %11.1f %11.1f %11.1f %6.1f%%" total [dict size $previous] $final_total \
  $growth_sum $eco_stage_sum $eco_rounds_sum 100.0]
puts $out ""
puts $out [format "Flops: %d synthesized, %.1f um2; %d scan flops in %s, %.1f um2; %d plain" \
  $synth_flops $synth_flop_area $final_scan $final $final_scan_area $final_plain]
dict for {pair count} $scan_pairs {
  lassign $pair old new
  puts $out [format "Scan replacement: %d x %s (%.3f) for %s (%.3f), %.1f um2" $count $new \
    [dict get $master_area $new] $old [dict get $master_area $old] \
    [expr {$count * ([dict get $master_area $new] - [dict get $master_area $old])}]]
}
puts $out "Resizing: $sized_up cells up, $sized_down down"
puts $out [format "Useful skew: %d buffers on %d registers" [count_of skew] [dict size $skew_registers]]
puts $out [format "Hold cells: %d on %d macro input pins, %d elsewhere" \
  [count_of hold_macro] $hold_macro_pins [count_of hold_other]]
foreach stage $stage_list {
  set left_out [dict get $stage_left_out $stage]
  puts $out [format "Left out of %s: %d fillers (%.1f um2), %d tap cells, %d macros (%.1f um2)" $stage \
    [dict get $left_out fillers] [dict get $left_out filler_area] [dict get $left_out taps] \
    [dict get $left_out macros] [dict get $left_out macro_area]]
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "area split: [llength $failures] failures, see $report_file.new"
}
file rename -force $report_file.new $report_file
puts "area split: pass, $report_file"
