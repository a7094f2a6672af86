# Lane outline, macro stack and pins

# Hold allowance for macro inputs driven by logic
set macro_inputs [logic_driven_inputs $macros]
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_area [expr {$macro_inputs * $hold_cells_per_macro_input \
  * double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]

# Core for the final utilization
set planned_area [expr {$cell_area * $area_growth + $hold_area + $macro_area}]
set core_area [expr {$planned_area / $utilization}]
odb::dbDoubleProperty_create $block planned_cell_area [expr {$cell_area * $area_growth + $hold_area}]
set core_excess [expr {$width_over_height - 2 * $core_margin_x + 2 * $core_margin_y}]
set core_width [snap [expr {($core_excess + sqrt($core_excess * $core_excess + 4 * $core_area)) / 2}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
puts [format "Lane core: (%.0f x %.2f + %d x %d x %.2f + %.0f) / %.2f = %.0f um2, %.2f x %.2f um" \
  $cell_area $area_growth $macro_inputs $hold_cells_per_macro_input \
  [expr {$hold_area / $macro_inputs / $hold_cells_per_macro_input}] $macro_area \
  $utilization $core_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks

# Macro stack
# Each macro stands unturned, so its Metal4 supply stripes run north-south.
# A mirrored macro has its pins on its north edge.
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
foreach inst $macros {
  set macro_by_name([string map {\\ {}} [$inst getName]]) $inst
}
foreach entry $macro_stack {
  lassign $entry name orient channel
  set inst $macro_by_name($name)
  set y [expr {$y + round($channel * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set y [$box yMax]
  lappend stack $inst
  set channel_below($inst) $channel
}
set stack_right [tcl::mathfunc::max {*}[lmap inst $stack {[$inst getBBox] xMax}]]

# Pins
# Link pins go north over the parser. The rest go south, east of the stack where
# the channels open. clk and rst_n stand at the mouth of the buffers' channel,
# where the macros' clock branch starts.
set north {}
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk rst_n} $name] >= 0} {
    continue
  }
  set is_north 0
  foreach pattern $north_pins {
    if {[string match $pattern $name]} {
      set is_north 1
    }
  }
  if {$is_north} {
    lappend north $name
  } else {
    lappend south $name
  }
}
set buffer_right [expr {double([[[lindex $stack 0] getBBox] xMax]) / $dbu}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$buffer_right + 10}]-[expr {$buffer_right + 30}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {double($stack_right) / $dbu + 10}]-[expr {$die_width - 10}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Channels and the routing corridor at their mouths
# Every net from the channels to the south pins passes the stack's east end,
# because no vertical layer crosses a macro. With the channels filled at the
# placer's density, logic that joins two channels landed in the lowest one
# and its nets crossed buffer 0 (1,100 of global-route overflow). Partial
# blockages hold the channels and a corridor east of each macro to 30% of
# cells, which leaves room for the registers at the pins and for the wires.
set partial_density 30
set corridor_width [expr {round(120.0 * $dbu)}]
foreach inst $stack {
  set box [$inst getBBox]
  set channel [expr {round($channel_below($inst) * $dbu)}]
  if {$channel > 0} {
    set blockage [odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $channel}] \
      [$box xMax] [$box yMin]]
    $blockage setMaxDensity $partial_density
  }
  set blockage [odb::dbBlockage_create $block [$box xMax] [$core yMin] \
    [expr {[$box xMax] + $corridor_width}] [$box yMax]]
  $blockage setMaxDensity $partial_density
}
