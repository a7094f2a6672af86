# Horizontal demand in the top strip: nets that cross vertical cuts, by bus

source flow/kit.tcl
source flow/zsd_top.tcl

# DEMAND_DB names the database, the placed top by default.
set database $::env(BUILD)/4_place.odb
if {[info exists ::env(DEMAND_DB)]} {
  set database $::env(DEMAND_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Lanes, FIFOs and the strip
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_by_name([string map {\\ {}} [$inst getName]]) $inst
  }
}
set lane_insts {}
foreach name $lanes {
  if {![info exists macro_by_name($name)]} {
    error "no lane instance $name in $database"
  }
  set inst $macro_by_name($name)
  lappend lane_insts $inst
  set lane_index([$inst getName]) [llength $lane_insts]
}
set fifo_insts {}
foreach name $fifo_macros {
  if {![info exists macro_by_name($name)]} {
    error "no FIFO macro $name in $database"
  }
  set inst $macro_by_name($name)
  lappend fifo_insts $inst
}
set strip_top [um [[[lindex $lane_insts 0] getBBox] yMin]]
set die [$block getDieArea]
set die_width [um [$die dx]]

# Repeaters pass a bus on under the same name
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|dlygate|dlygate4sd)} $master]
}

# Bus of each net
# A net takes the name of the lane pin it reaches, through repeaters, with the
# lane's number. Nets that reach no lane pin count as the top's own.
proc lane_pin_of {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists ::lane_index([$inst getName])]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {clk rst_n}} {
        continue
      }
      regsub {\[[0-9]+\]$} $pin {} bus
      return [list $bus [expr {$::lane_index([$inst getName]) - 1}]]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net || [$next getSigType] ne "SIGNAL"
          || [$other isInputSignal] == [$iterm isInputSignal]} {
        continue
      }
      set found [lane_pin_of $next [expr {$depth - 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

# Cuts
# One at the middle of each lane's pin row, one at each FIFO's middle and one
# at the die's centre, where the builder stands.
set cuts {}
foreach inst $lane_insts {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[um [$box yMin]] > $strip_top + 1.0} {
      continue
    }
    set x [um [$box xMin]]
    set low [expr {$low eq "" ? $x : min($low, $x)}]
    set high [expr {$high eq "" ? $x : max($high, $x)}]
  }
  lappend cuts [list "[$inst getName] pins" [expr {($low + $high) / 2}]]
}
foreach inst $fifo_insts {
  set box [$inst getBBox]
  lappend cuts [list "FIFO [lsearch $fifo_insts $inst]" [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
lappend cuts [list "centre" [expr {$die_width / 2}]]
set cuts [lsort -real -index 1 $cuts]

# Count
set buses {}
set nets_counted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set in_strip 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [um [$box xMin]]
    if {[um [$box yMin]] <= $strip_top + 1.0} {
      set in_strip 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [$box xMin]]
    if {[um [$box yMin]] <= $strip_top + 1.0} {
      set in_strip 1
    }
  }
  if {[llength $xs] < 2 || !$in_strip} {
    continue
  }
  incr nets_counted
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set found [lane_pin_of $net 6]
  if {$found eq {}} {
    set bus "(top's own)"
  } else {
    set bus [lindex $found 0]
  }
  if {$bus ni $buses} {
    lappend buses $bus
  }
  set index 0
  foreach cut $cuts {
    set x [lindex $cut 1]
    if {$low < $x && $high > $x} {
      set count($bus,$index) [expr {[info exists count($bus,$index)] ? $count($bus,$index) + 1 : 1}]
    }
    incr index
  }
}
if {$nets_counted == 0} {
  error "no signal net in the strip of $database"
}

# Table
puts "database: $database"
puts [format "strip below y = %.2f um, die %.2f um wide, %d nets counted" $strip_top $die_width $nets_counted]
set header [format "%-18s" "bus"]
foreach cut $cuts {
  append header [format " %11s" [format "%.0f" [lindex $cut 1]]]
}
puts "cut x (um):"
set index 0
foreach cut $cuts {
  puts [format "  %d  %-16s %8.2f" $index [lindex $cut 0] [lindex $cut 1]]
  incr index
}
puts $header
set totals {}
foreach bus [lsort $buses] {
  set line [format "%-18s" $bus]
  set index 0
  foreach cut $cuts {
    set value [expr {[info exists count($bus,$index)] ? $count($bus,$index) : 0}]
    append line [format " %11d" $value]
    dict incr totals $index $value
    incr index
  }
  puts $line
}
set line [format "%-18s" "total"]
foreach index [dict keys $totals] {
  append line [format " %11d" [dict get $totals $index]]
}
puts $line
