# Routed level's parasitics, timing model and abstract, one corner a session
# With several corners loaded, every timing model would get the slow corner's delays.

source flow/kit.tcl
source flow/timing_model.tcl
source flow/$::env(DESIGN).tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set database $build/6_route.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set out $build/final
file mkdir $out
set_thread_count $threads

# Timing views of the cells, macros and hardened blocks
# The top is timed with the routed blocks' views.
read_liberty $cell_lib($corner)
foreach macro $sram_macros {
  read_liberty [sram_lib $macro $corner]
}
foreach block $hard_blocks {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
read_db $database

# Parasitics
# The kit's extraction rules are nominal. Their capacitance is scaled to the
# spread of the kit's maximum and minimum rule sets, whose absolute values run
# nearly three times the nominal rules' and are not used. A database without
# wires, read while the routed one is not there yet, gets estimates from the
# placement and no SPEF.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $out/${design}_$corner.spef
  read_spef $out/${design}_$corner.spef
} else {
  puts "WARNING: $database has no wires, so its parasitics are estimated from the placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Constraints without the ports' driving cell, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing model
set model $out/${design}_$corner.lib
write_block_model $model

# Arcs of the model
# An input that the constraints time to a register or macro needs its setup or
# hold check, an output that they time its clock-to-output or combinational
# arc, and the clock its insertion delay.
proc model_arcs {file} {
  set arcs [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {values\("([^)]*)"\)} $line -> numbers] && $type ne ""} {
      set values [split [string map {" " ""} $numbers] ","]
      dict set arcs [list $pin $related $type $table] [tcl::mathfunc::max {*}$values]
    }
  }
  close $channel
  return $arcs
}

set arcs [model_arcs $model]
set kinds [dict create]
set counts [dict create]
dict for {key value} $arcs {
  lassign $key pin related type table
  if {![dict exists $kinds $pin $type]} {
    dict incr counts $type
  }
  dict set kinds $pin $type 1
}
puts "Arcs of $model by type: $counts"
set clock_ports [lmap source [get_property [lindex [all_clocks] 0] sources] {get_full_name $source}]
set missing {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach {delay check other} {max setup_rising recovery_rising min hold_rising removal_rising} {
    set inside 0
    foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 5 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![llength [get_ports -quiet [get_full_name [$path_end pin]]]]} {
        set inside 1
      }
    }
    if {$inside && ![dict exists $kinds $name $check] && ![dict exists $kinds $name $other]} {
      lappend missing "$name $check"
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set timed [llength [find_timing_paths -to $port -path_delay max -group_path_count 1]]
  if {$timed && ![dict exists $kinds $name rising_edge] && ![dict exists $kinds $name combinational]} {
    lappend missing "$name clock-to-output"
  }
}
foreach check {max_clock_tree_path min_clock_tree_path} {
  if {![dict exists $kinds [lindex $clock_ports 0] $check]} {
    lappend missing "[lindex $clock_ports 0] $check"
  }
}
if {[llength $missing]} {
  error "$model lacks [llength $missing] arcs: [lrange $missing 0 19]"
}

# Against the slower corner's model
# Every arc of the faster corner exists at the slower one, and no delay is longer.
set slower(typ) slow
set slower(fast) typ
if {[info exists slower($corner)]} {
  set reference [model_arcs $out/${design}_$slower($corner).lib]
  set differences {}
  dict for {key value} $arcs {
    lassign $key pin related type table
    if {![dict exists $reference $key]} {
      lappend differences "$key only at $corner"
    } elseif {$table in {cell_rise cell_fall} && $value >= [dict get $reference $key]} {
      lappend differences "$key $value at $corner, [dict get $reference $key] at $slower($corner)"
    }
  }
  if {[dict size $reference] != [dict size $arcs]} {
    lappend differences "[dict size $arcs] arcs at $corner, [dict size $reference] at $slower($corner)"
  }
  if {[llength $differences]} {
    error "$model differs from the $slower($corner) model or is not faster: [lrange $differences 0 9]"
  }
  puts "Every delay of $model is shorter than at the $slower($corner) corner"
}

# Abstract
# Each occupied layer is obstructed whole, less a notch at each pin on its own layer.
# The notch ends at the layer's minimum spacing from the pin, so the top's wire fits
# on the pin alone, and the level's own spacing keeps other nets' metal out of it.
if {$corner ne "slow"} {
  exit
}
set abstract $out/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notches [dict create]
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap [$layer getSpacing]
      if {$signal && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
          && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
        error "signal pin [$bterm getName] lies inside the outline, where no notch reaches it"
      }
      dict lappend notches [$layer getName] [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
}

# One rectangle minus notches, as rectangles in vertical slabs
proc subtract {outer holes} {
  lassign $outer left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend edges [expr {min(max($x1, $left), $right)}] [expr {min(max($x2, $left), $right)}]
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 < $x2 && $hx2 > $x1} {
        lappend cuts [list $hy1 $hy2]
      }
    }
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y1 y2
      if {$y1 > $y} {
        lappend pieces [list $x1 $y $x2 [expr {min($y1, $top)}]]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend pieces [list $x1 $y $x2 $top]
    }
  }
  return $pieces
}

set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "$abstract has no obstructions"
}
set boxes [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $obstructions]
if {[llength $boxes] / 6 != [regexp -all {RECT} $obstructions]} {
  error "$abstract has obstructions of more than one box a layer"
}
set written "\n  OBS\n"
set cut_pins 0
foreach {-> layer x1 y1 x2 y2} $boxes {
  set outer {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend outer [expr {round($value * $micron)}]
  }
  set holes {}
  if {[dict exists $notches $layer]} {
    set holes [dict get $notches $layer]
    incr cut_pins [llength $holes]
  }
  append written "    LAYER $layer ;\n"
  foreach piece [subtract $outer $holes] {
    append written "      RECT " [join [lmap value $piece {expr {double($value) / $micron}}]] " ;\n"
  }
}
append written "  END\n"
set text [string map [list "\n  OBS\n$obstructions\n  END\n" $written] $text]
set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
puts "Abstract $abstract: [llength [$block getBTerms]] pins, $cut_pins pin shapes cut out of the obstructions"
