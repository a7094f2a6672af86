# Clock buffers over the cells' fanout limit, split on the routed database
# The ECO rounds clone a clock driver whose register pins see too much slew,
# and feed the clone from the driver's own input net (flow/signoff_eco.tcl).
# In lane 32 the first round cloned two of the eight level-3 buffers of a
# gated branch, so the branch's root buffer, clkbuf_0__17998_, came to drive
# ten buffers against the Liberty's default_max_fanout of 8, and the
# sign-off's electrical check failed in every mode and corner. This stage
# splits each clock net that drives more pins than the limit: a copy of its
# driver, fed from the same input net so that no sink gains a stage, takes
# the half of the sinks away from the driver, and the driver moves to the
# centre of the half it keeps. A split that would put the input net itself
# over the limit stops the stage. Only the nets of new and moved cells are
# routed again. FANOUT_IN is read and FANOUT_OUT written.
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set_thread_count $threads

read_liberty $cell_lib(slow)
foreach macro $sram_macros {
  read_liberty [sram_lib $macro slow]
}
read_db $::env(FANOUT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $cell_lib(slow)]
set text [read $channel]
close $channel
if {![regexp {default_max_fanout\s*:\s*([0-9]+)\s*;} $text -> limit]} {
  error "no default_max_fanout in $cell_lib(slow)"
}

# Fanout as sign-off counts it: input pins, antenna diodes left out
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
      lappend result $iterm
    }
  }
  return $result
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}
proc places {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [$inst getLocation]
  }
  return $result
}

set over {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [loads $net]] > $limit} {
    lappend over $net
  }
}
puts "Clock fanout: [llength $over] clock nets over $limit"
if {![llength $over]} {
  write_db $::env(FANOUT_OUT)
  exit
}

remove_fillers
set before [places]
global_route -start_incremental
set touched {}
set serial 0
foreach net $over {
  set source [driver $net]
  if {$source eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$source getInst]
  if {![string match "*buf*" [[$inst getMaster] getName]]} {
    error "clock net [$net getName] is driven by [[$inst getMaster] getName], not a buffer"
  }
  set input [$inst findITerm A]
  set input_net [$input getNet]
  if {[llength [loads $input_net]] + 1 > $limit} {
    error "splitting [$net getName] would put [$input_net getName] over $limit"
  }
  set sinks [loads $net]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sinks [lsort -real -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $sinks]
  lassign [$source getAvgXY] found driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set middle [lindex [[lindex $high 0] getAvgXY] $axis]
  if {$driver_at < $middle} {
    set far $high
    set near $low
  } else {
    set far $low
    set near $high
  }
  while {[$block findInst clock_split_$serial] ne "NULL" || [$block findNet clock_split_${serial}_net] ne "NULL"} {
    incr serial
  }
  set name clock_split_$serial
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm [[$source getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [centre $far] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lassign [centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend touched [$net getName] [$copy_net getName] [$input_net getName]
  puts [format "Clock fanout: %s (%s) drove %d pins; %s takes %d at (%.1f, %.1f), the driver keeps %d at (%.1f, %.1f)" \
    [$net getName] [[$inst getMaster] getName] [llength $sinks] $name [llength $far] \
    [expr {double([lindex [centre $far] 0]) / $dbu}] [expr {double([lindex [centre $far] 1]) / $dbu}] \
    [llength $near] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
check_placement -verbose

# Nets of the new cells and of every cell that moved
set after [places]
set moved 0
dict for {name location} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $location} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
    incr moved
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock fanout: [llength $over] nets split, $moved cells placed or moved, [llength $touched] nets routed again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
file mkdir $::env(BUILD)/reports
detailed_route -output_drc $::env(BUILD)/reports/10_fanout_drc.rpt -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets} {
  error "$antenna_nets antenna violations after the clock fanout split"
}

# No clock net over the limit is left.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [loads $net]] > $limit} {
    error "clock net [$net getName] still drives [llength [loads $net]] pins"
  }
}
write_db $::env(FANOUT_OUT)
