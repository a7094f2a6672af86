# Floorplan and scan targets of a placed level and of the flow's settings

source flow/kit.tcl
source flow/$::env(DESIGN).tcl

# CHECK_DB names another database, such as a deliberately broken copy.
set database $::env(BUILD)/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Utilization of the lane
# Before the clock tree and repair the cells still have to grow to the planned
# area, so a placed database is held at the larger of the placed and the
# planned cell area, and a final one (CHECK_FINAL=1) at its placed cells.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned [odb::dbDoubleProperty_find $block planned_cell_area]
if {$planned eq "NULL"} {
  fail "database has no planned cell area from the floorplan"
  set planned_area 0.0
} else {
  set planned_area [$planned getValue]
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
set projected_utilization [expr {(max($cell_area, $planned_area) + $macro_area) / $core_area}]
puts [format "utilization: placed %.1f%%, projected %.1f%% (cells %.0f, planned %.0f, macros %.0f, core %.0f um2)" \
  [expr {100 * $placed_utilization}] [expr {100 * $projected_utilization}] \
  $cell_area $planned_area $macro_area $core_area]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]
set checked_utilization [expr {$final ? $placed_utilization : $projected_utilization}]
if {$design eq "zsd_lane" && abs($checked_utilization - $utilization) > 0.01} {
  fail [format "lane utilization %.1f%% (%s) is not within 1 point of %.0f%%" \
    [expr {100 * $checked_utilization}] [expr {$final ? "placed" : "projected"}] [expr {100 * $utilization}]]
}

# Outline of the top
if {$design eq "zsd_top"} {
  set die_ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "outline: %.2f x %.2f um, %.3f to 1, %.0f um2" \
    [um [$die dx]] [um [$die dy]] $die_ratio [expr {[um [$die dx]] * [um [$die dy]]}]]
  if {$die_ratio < 3.8 || $die_ratio > 4.2} {
    fail [format "die is %.3f to 1, outside 3.8 to 4.2" $die_ratio]
  }
}

# Macros unturned (mirrored ones allowed), with their keep-outs and no rows under them
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  # Mirroring keeps the Metal4 supply stripes north-south; turning does not.
  if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
    fail "macro $name is turned ([$inst getOrient])"
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= $x1 && [$keepout yMin] <= $y1 && [$keepout xMax] >= $x2 && [$keepout yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no keep-out of $macro_halo um"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      fail "row [$row getName] runs under macro $name or its keep-out"
      break
    }
  }
}

# Channels between the lanes at most 40 um wide
if {$design eq "zsd_top"} {
  set channel_limit 40.0
  set lane_boxes [lsort -integer -index 0 [lmap name $lanes {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax]
  }]]
  for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
    set gap [um [expr {[lindex $lane_boxes $index 0] - [lindex $lane_boxes [expr {$index - 1}] 1]}]]
    if {$gap > $channel_limit + 1e-6} {
      fail [format "channel of %.2f um between lanes %d and %d is over %.0f um" \
        $gap [expr {$index - 1}] $index $channel_limit]
    }
  }
}

# Pin sides, per the port table
proc side {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$::die yMax]} {
    return north
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box xMin] <= [$::die xMin]} {
    return west
  }
  return east
}
proc expected_side {name} {
  if {$::design eq "zsd_lane"} {
    foreach pattern $::north_pins {
      if {[string match $pattern $name]} {
        return north
      }
    }
    return south
  }
  foreach pattern [concat $::south_centre_pins $::south_daq_pins] {
    if {[string match $pattern $name]} {
      return south
    }
  }
  foreach pattern $::west_pins {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return north
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set expected [expected_side $name]
  if {[side $bterm] ne $expected} {
    fail "pin $name is on the [side $bterm] edge, not the $expected"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$design eq "zsd_top" && [regexp {^link(\d)_} $name -> lane]} {
    set lane_box [[$block findInst [lindex $lanes $lane]] getBBox]
    if {$x < [$lane_box xMin] || $x > [$lane_box xMax]} {
      fail "pin $name is not over lane $lane"
    }
  }
  if {$design eq "zsd_top" && [matches $name $south_centre_pins] && abs($x - $die_centre) > [$die dx] / 6} {
    fail "pin $name is not in the centre third of the south edge"
  }
  if {$design eq "zsd_top" && [matches $name $south_daq_pins]
      && abs($x - $die_centre) > ($daq_pin_half_width + 1.0) * $dbu} {
    fail "pin $name is over $daq_pin_half_width um from the centre of the south edge"
  }
}

# Routing layers
# The flow's settings must equal the limits, and no pin may stand above them.
set limits [open signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> limit_supply_layer
if {$top_routing_layer ne $limit_layer} {
  fail "flow routes up to $top_routing_layer, the limits say $limit_layer"
}
if {$supply_pin_layer ne $limit_supply_layer} {
  fail "flow puts supply pins on $supply_pin_layer, the limits say $limit_supply_layer"
}
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "database routes up to level [$block getMaxRoutingLayer], not $top_routing_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$is_supply && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName], above $top_routing_layer"
      }
      if {$is_supply && [$layer getName] ne $supply_pin_layer} {
        fail "supply pin [$bterm getName] is on [$layer getName], not $supply_pin_layer"
      }
    }
  }
}

# Scan flops
# Every flop is a scan flop, by the kit's names (sg13g2_sdf*).
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master_name]} {
    fail "flop [$inst getName] ($master_name) is not a scan flop"
  }
}

# Chains, traced from each scan input through buffers, scan data pins and flop outputs
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach entry [sinks $net] {
      lassign $entry kind sink
      if {$kind eq "port"} {
        if {[string match scan_out* [$sink getName]]} {
          set end [$sink getName]
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        incr length
        set last [[$sink getInst] getName]
        foreach output [[$sink getInst] getITerms] {
          if {[[$output getMTerm] getName] eq "Q"} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$end ne "" || $length > [llength $flops]} {
      break
    }
    set net $next
  }
  if {$length == 0} {
    continue
  }
  incr chains
  incr chained $length
  puts "chain [$bterm getName] to $end: $length flops, last $last"
  # A chain that ends on a reset synchronizer would carry that register's
  # asynchronous input straight to a port.
  if {[string match *reset_sync* $last]} {
    fail "chain from [$bterm getName] ends on the reset synchronizer $last"
  }
  if {$end eq ""} {
    fail "chain from [$bterm getName] does not reach a scan output"
  }
  if {$length > $scan_max_length} {
    fail "chain from [$bterm getName] has $length flops, over $scan_max_length"
  }
}
puts "scan: [llength $flops] scan flops, $chains chains holding $chained"
if {$chains && $chains != $scan_chains} {
  fail "$chains chains, not $scan_chains"
}
if {$chains && $chained != [llength $flops]} {
  fail "[expr {[llength $flops] - $chained}] scan flops are on no chain"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $design passes in $database"
