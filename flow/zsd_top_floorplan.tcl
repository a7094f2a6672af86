# Top outline, lane row, FIFO macros and pins

foreach inst $macros {
  set macro_by_name([string map {\\ {}} [$inst getName]]) $inst
}
set lane_master [$macro_by_name([lindex $lanes 0]) getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set fifo_master [$macro_by_name([lindex $fifo_macros 0]) getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]

# Own area, without the lanes
# Hold allowance for FIFO inputs driven by logic
set fifos [lmap name $fifo_macros {set macro_by_name($name)}]
set own_macro_area [expr {[llength $fifos] * $fifo_width * $fifo_height}]
set macro_inputs [logic_driven_inputs $fifos]
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_area [expr {$macro_inputs * $hold_cells_per_macro_input \
  * double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]

# Width from the lane row
# Lane pitch is rounded down to the site grid, so no channel exceeds its width.
set lane_pitch [expr {floor(($lane_width + $lane_channel) / $site_width + 1e-9) * $site_width}]
set die_width [expr {$lane_edge_west + 3 * $lane_pitch + $lane_width + $lane_edge_east}]
set core_width [expr {$die_width - 2 * $core_margin_x}]

# Height from the strip, the lanes and the rows north of them
# The strip must hold the top's own cells at the final utilization and the
# FIFOs with the rows under them. The north rows start at the first row clear
# of the lanes' halo.
set planned_area [expr {$cell_area * $area_growth + $hold_area + $own_macro_area}]
odb::dbDoubleProperty_create $block planned_cell_area [expr {$cell_area * $area_growth + $hold_area}]
set strip_height [expr {$strip_rows * $row_height}]
set area_height [expr {$planned_area / $utilization / $core_width}]
set stack_height [expr {$fifo_gap + $fifo_height + 2 * $macro_halo + $logic_below_fifo}]
puts [format "Top strip: %.2f um tall; (%.0f x %.2f + %d x %d x %.2f + %.0f) / %.2f / %.2f = %.2f um for the area, %.2f um for the FIFOs" \
  $strip_height $cell_area $area_growth $macro_inputs $hold_cells_per_macro_input \
  [expr {$hold_area / max($macro_inputs, 1) / $hold_cells_per_macro_input}] $own_macro_area \
  $utilization $core_width $area_height $stack_height]
if {$strip_height < max($area_height, $stack_height)} {
  error [format "the %.2f um strip of %d rows is lower than the %.2f um it needs" \
    $strip_height $strip_rows [expr {max($area_height, $stack_height)}]]
}

set lane_y [expr {$core_margin_y + $strip_height}]
set north_row_y [expr {$core_margin_y + ceil(($lane_y + $lane_height + $macro_halo - $core_margin_y)
  / $row_height - 1e-9) * $row_height}]
set die_height [expr {$north_row_y + $lane_north_rows * $row_height + $core_margin_y}]
set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set aspect [expr {$die_width / $die_height}]
puts [format "Top outline: %.2f x %.2f um, %.3f to 1, %.0f um2; %d north rows from %.2f um" \
  $die_width $die_height $aspect [expr {$die_width * $die_height}] $lane_north_rows $north_row_y]
lassign $aspect_limits aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  error [format "the outline is %.3f to 1, outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

# Lane row
# Lane i stands in quarter i, unturned, with a channel to each neighbour.
set first_x $lane_edge_west
set index 0
foreach name $lanes {
  set inst $macro_by_name($name)
  set x [expr {$first_x + $index * $lane_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($lane_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Lane %s at (%.2f, %.2f)" $name $x $lane_y]
  set lane_x($index) $x
  incr index
}

# Only the strip and the rows above the lanes take cells
odb::dbBlockage_create $block [expr {round($core_margin_x * $dbu)}] \
  [expr {round(($lane_y - $macro_halo) * $dbu)}] \
  [expr {round(($die_width - $core_margin_x) * $dbu)}] \
  [expr {round(($lane_y + $lane_height + $macro_halo) * $dbu)}]

# FIFO macros
# They stand unturned, so their pins face south, under the macro stacks of the
# lanes in fifo_lanes, where the lanes have no bus pins. Under a lane's pins a
# FIFO would leave its buses no vertical track on Metal2 and Metal4, and
# between lane 1's and lane 2's pins it would take the horizontal tracks where
# all four lanes' buses meet the builder. Under lanes 0 and 1 only the west
# ports' buses and lane 0's cross them.
proc south_pin_span {master skip} {
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $skip} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] > 0} {
      continue
    }
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  return [list [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}]]
}
lassign [south_pin_span $lane_master {clk rst_n}] pins_low pins_high
set fifo_y [expr {floor(($lane_y - $fifo_gap - $fifo_height) / $manufacturing_grid) * $manufacturing_grid}]
foreach name $fifo_macros index $fifo_lanes {
  set x [expr {$lane_x($index) + $fifo_offset_x}]
  if {$x + $fifo_width + $macro_halo > $lane_x($index) + $pins_low} {
    error [format "FIFO macro under lane %d ends at %.2f um, over the lane's first bus pin at %.2f um" \
      $index [expr {$x + $fifo_width}] [expr {$lane_x($index) + $pins_low}]]
  }
  set inst $macro_by_name($name)
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($fifo_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "FIFO macro %s at (%.2f, %.2f), under lane %d, whose bus pins start at %.2f um" \
    $name $x $fifo_y $index [expr {$lane_x($index) + $pins_low}]]
}

# No cells between a FIFO and the lanes
# A cell there reaches the strip only round the FIFO's ends or across it on
# TopMetal1, and the register port's cells that the placer put there gave the
# global route 272 of vertical overflow over FIFO 0. A gap is left for the
# clock and reset pins of the lane above, where its clock leaf and the antenna
# cells of those pins stand.
set clock_pin_edges {}
foreach pin_name {clk rst_n} {
  set box [[$lane_master findMTerm $pin_name] getBBox]
  lappend clock_pin_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
set clock_pins_low [tcl::mathfunc::min {*}$clock_pin_edges]
set clock_pins_high [tcl::mathfunc::max {*}$clock_pin_edges]
set clock_gap 20.0
foreach name $fifo_macros {
  set box [$macro_by_name($name) getBBox]
  set low [expr {double([$box xMin]) / $dbu - $macro_halo}]
  set high [expr {double([$box xMax]) / $dbu + $macro_halo}]
  set spans [list [list $low $high]]
  foreach index {0 1 2 3} {
    set gap_low [expr {$lane_x($index) + $clock_pins_low - $clock_gap}]
    set gap_high [expr {$lane_x($index) + $clock_pins_high + $clock_gap}]
    if {$gap_high > $low && $gap_low < $high} {
      set spans [list [list $low $gap_low] [list $gap_high $high]]
    }
  }
  foreach span $spans {
    lassign $span span_low span_high
    odb::dbBlockage_create $block [expr {round($span_low * $dbu)}] \
      [expr {[$box yMax] + round($macro_halo * $dbu)}] [expr {round($span_high * $dbu)}] \
      [expr {round(($lane_y - $macro_halo) * $dbu)}]
  }
}
set centre [expr {$die_width / 2}]

# Pins
# Links go north over their lane, the DAQ port, clock and reset south at the
# centre, and the register, MBIST and test ports west beside the strip.
proc ports_matching {patterns} {
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
foreach index {0 1 2 3} {
  set_io_pin_constraint -pin_names [ports_matching link${index}_*] \
    -region top:$lane_x($index)-[expr {$lane_x($index) + $lane_width}]
}
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$centre - 10}]-[expr {$centre + 10}]
# The DAQ pins stand together within 250 um of the centre, so the port
# registers stay within the port skew and the FIFO's output stage draws the
# builder to the centre. Between the FIFOs they drew the builder west, and
# lane 3's status crossed 2.7 mm of strip to the planner (top 39's route
# stage: setup -0.421 ns after repair, +0.033 ns with the pins at the centre).
set daq_low [expr {$centre - $daq_pin_half_width}]
set daq_high [expr {$centre + $daq_pin_half_width}]
set_io_pin_constraint -pin_names [ports_matching $south_daq_pins] -region bottom:$daq_low-$daq_high
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:0-$lane_y
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
