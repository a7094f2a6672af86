# Hand-off folders read afresh, as an integrator reads them, one mode a session

source flow/kit.tcl
source flow/zsd_top.tcl
set mode $::env(HANDOFF_MODE)
set lane_folder build/handoff/zsd_lane
set top_folder build/handoff/zsd_top
if {[info exists ::env(HANDOFF_LANE)]} {
  set lane_folder $::env(HANDOFF_LANE)
}
if {[info exists ::env(HANDOFF_TOP)]} {
  set top_folder $::env(HANDOFF_TOP)
}
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL: $text"
}

proc verdict {} {
  if {[llength $::problems]} {
    puts "check-handoff $::mode: FAIL, [llength $::problems] problems"
    exit 1
  }
  puts "check-handoff $::mode: PASS"
  exit 0
}

# A step of the session, with its messages kept
# A hand-off file that gives any warning fails, and a "not found" fails anywhere.
# A step that stops with an error fails, and the session goes on to the next.
proc step {name handoff script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    problem "$name stopped: $message"
  }
  foreach line [split $text \n] {
    if {[string match -nocase "*not found*" $line] || ($handoff && [string match {*\[WARNING*} $line])} {
      problem "$name: [string trim $line]"
    }
  }
  return $failed
}

# One rectangle less others, as the rectangles left
proc uncovered {rectangle blocks} {
  lassign $rectangle left bottom right top
  set edges [list $left $right]
  foreach block $blocks {
    lassign $block x1 y1 x2 y2
    lappend edges [expr {min(max($x1, $left), $right)}] [expr {min(max($x2, $left), $right)}]
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set y $bottom
    set cuts {}
    foreach block $blocks {
      lassign $block bx1 by1 bx2 by2
      if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $top && $by2 > $bottom} {
        lappend cuts [list $by1 $by2]
      }
    }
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

# Files
set lane_lef $lane_folder/zsd_lane.lef
set lane_libs {}
foreach corner {slow typ fast} {
  lappend lane_libs $lane_folder/zsd_lane_$corner.lib
}
set netlist $top_folder/zsd_top.v
set constraints $top_folder/zsd_top_$mode.sdc
puts "Mode $mode: $lane_lef, $lane_libs, $netlist, $constraints"
foreach file [list $lane_lef {*}$lane_libs $netlist $constraints] {
  if {![file exists $file]} {
    problem "$file is missing"
  }
}
if {[llength $problems]} {
  verdict
}

# Kit and lane views
step "kit views" 0 {
  read_lef $tech_lef
  read_lef $cell_lef
  read_liberty $cell_lib(slow)
  foreach macro $sram_macros {
    read_lef [sram_lef $macro]
    read_liberty [sram_lib $macro slow]
  }
}
step "lane abstract" 1 {
  read_lef $lane_lef
}
step "lane timing view" 1 {
  read_liberty [lindex $lane_libs 0]
}

# Netlist
# Nothing else can be checked without it.
if {[step "netlist" 1 {
  read_verilog $netlist
  link_design zsd_top
}]} {
  verdict
}
step "links" 0 {
  set instances [get_cells -quiet *]
  set unlinked {}
  set lanes {}
  foreach instance $instances {
    set cell [get_property $instance liberty_cell]
    if {$cell in {"" NULL}} {
      lappend unlinked [get_full_name $instance]
    } elseif {[get_property $instance ref_name] eq "zsd_lane"} {
      lappend lanes "[get_full_name $instance] [get_full_name $cell]"
    }
  }
  if {![llength $instances]} {
    problem "zsd_top has no instances"
  }
  if {[llength $unlinked]} {
    problem "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
  }
  if {[llength $lanes] != 4} {
    problem "zsd_top has [llength $lanes] lanes with a timing view, not 4"
  }
  puts "Netlist: [llength $instances] instances, [llength $unlinked] without a timing view, lanes: [join $lanes {, }]"
}

# Scan chains
# Every scan input of a flop or a lane is driven, and by no tie cell.
step "scan chains" 0 {
  set scan_inputs [concat [get_pins -quiet */SCD] [get_pins -quiet u_lane*/scan_in*]]
  set loose {}
  foreach pin $scan_inputs {
    set net [get_nets -quiet -of_objects $pin]
    set drivers {}
    set tied 0
    if {[llength $net]} {
      set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers $driver
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
    if {![llength $drivers] || $tied} {
      lappend loose [get_full_name $pin]
    }
  }
  if {[llength $scan_inputs] < 100} {
    problem "the netlist has [llength $scan_inputs] scan inputs, so its chains are not stitched"
  }
  if {[llength $loose]} {
    problem "[llength $loose] scan inputs are undriven or tied: [lrange $loose 0 9]"
  }
  puts "Scan: [llength $scan_inputs] scan inputs of flops and lanes, [llength $loose] undriven or tied"
}

# Constraints
# Every lookup must find something, so each one is counted on its way.
set lookups 0
set empty {}
set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach command $commands {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    incr ::lookups
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty "COMMAND $args"
    }
    return $found
  }]
}
step "constraints" 1 {
  read_sdc $constraints
}
foreach command $commands {
  rename ::$command ""
  rename ::checked_$command ::$command
}
if {$lookups == 0} {
  problem "$constraints made no lookup that the check saw"
}
foreach lookup $empty {
  problem "$constraints: $lookup matches nothing"
}
puts "Constraints: $lookups lookups, [llength $empty] matching nothing, clocks [lmap clock [all_clocks] {get_full_name $clock}]"

# Lane input capacitance, every corner
step "lane timing views" 1 {
  foreach file [lrange $lane_libs 1 end] {
    read_liberty $file
  }
}
step "lane inputs" 0 {
  foreach file $lane_libs {
    set library [file rootname [file tail $file]]
    set inputs 0
    set smallest {}
    set unloaded {}
    foreach pin [get_lib_pins -quiet $library/zsd_lane/*] {
      if {[$pin is_bus] || [$pin is_pwr_gnd] || [get_property $pin direction] ne "input"} {
        continue
      }
      incr inputs
      set capacitance [get_property $pin capacitance]
      if {$capacitance <= 0.0} {
        lappend unloaded [get_full_name $pin]
      } elseif {![llength $smallest] || $capacitance < [lindex $smallest 1]} {
        set smallest [list [get_full_name $pin] $capacitance]
      }
    }
    if {$inputs == 0} {
      problem "$file gives zsd_lane no input pins"
    }
    if {[llength $unloaded]} {
      problem "$file gives [llength $unloaded] lane inputs zero capacitance: [lrange $unloaded 0 9]"
    }
    puts "Lane inputs in $library: $inputs, [llength $unloaded] at zero, the smallest\
      [lindex $smallest 1] pF at [lindex $smallest 0]"
  }
}

# Lane pins against the abstract's obstructions
# Every pin keeps part of a shape clear of obstructions on its layer, and a
# signal pin keeps it on the outline, where the top's wire comes in.
step "lane abstract pins" 0 {
  set master [[ord::get_db] findMaster zsd_lane]
  if {$master eq "NULL"} {
    error "$lane_lef gives no macro zsd_lane"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set blocked [dict create]
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set covered {}
  set closed {}
  set pins 0
  foreach mterm [$master getMTerms] {
    incr pins
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    set clear 0
    set reachable 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set blocks {}
        if {[dict exists $blocked $layer]} {
          set blocks [dict get $blocked $layer]
        }
        foreach piece [uncovered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $blocks] {
          lassign $piece x1 y1 x2 y2
          set clear 1
          if {$x1 == 0 || $y1 == 0 || $x2 == $width || $y2 == $height} {
            set reachable 1
          }
        }
      }
    }
    if {!$clear} {
      lappend covered [$mterm getName]
    } elseif {$signal && !$reachable} {
      lappend closed [$mterm getName]
    }
  }
  if {$pins == 0} {
    problem "$lane_lef gives zsd_lane no pins"
  }
  if {[llength $covered]} {
    problem "$lane_lef covers [llength $covered] pins whole on their layer: [lrange $covered 0 9]"
  }
  if {[llength $closed]} {
    problem "$lane_lef closes [llength $closed] signal pins off the outline: [lrange $closed 0 9]"
  }
  puts "Lane abstract: $pins pins, [llength [$master getObstructions]] obstruction boxes on [dict size $blocked] layers,\
    [llength $covered] pins covered, [llength $closed] signal pins closed off the outline"
}

verdict
