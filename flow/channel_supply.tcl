# VDD stripes in the channels between the lanes
# The core grid's TopMetal1 stripes stop at the lanes, so the TopMetal2 straps
# over the strip, over the lanes and over the north rows are joined only by a
# stripe that happens to fall in a channel. At a lane pitch of 1252.80 um no
# VDD stripe does, and VDD falls into three pieces. This stage puts a VDD
# stripe of the grid's width down the middle of each channel, from the last
# VDD strap below the lanes to the first one above them, with a TopMetal2 via
# at each VDD strap that it crosses. The channels are obstructed to routing, and
# the stripe's ends lie on straps. SUPPLY_IN is read and SUPPLY_OUT written.

read_db $::env(SUPPLY_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set stripe_layer [$tech findLayer TopMetal1]
set strap_layer [$tech findLayer TopMetal2]
set net [$block findNet VDD]

# Lanes, west to east
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zsd_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
if {[llength $lane_boxes] != 4} {
  error "found [llength $lane_boxes] lanes, not 4"
}
set lanes_bottom [lindex [lsort -integer [lmap box $lane_boxes {lindex $box 2}]] 0]
set lanes_top [lindex [lsort -integer [lmap box $lane_boxes {lindex $box 3}]] end]

# VDD straps, the grid's TopMetal1 width and its TopMetal1 to TopMetal2 via
set straps {}
set stripe_width 0
set via NULL
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set block_via [$box getBlockVia]
      if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "TopMetal1"} {
        set via $block_via
      }
    } elseif {[$box getTechLayer] eq $strap_layer} {
      lappend straps [list [$box yMin] [$box yMax]]
    } elseif {[$box getTechLayer] eq $stripe_layer && [$box getDY] > [$box getDX]} {
      set stripe_width [$box getDX]
    }
  }
}
if {$via eq "NULL" || $stripe_width == 0} {
  error "VDD has no TopMetal1 stripe or no TopMetal1 to TopMetal2 via"
}
set straps [lsort -integer -index 0 -unique $straps]
set below {}
set above {}
foreach strap $straps {
  if {[lindex $strap 1] <= $lanes_bottom} {
    lappend below $strap
  } elseif {[lindex $strap 0] >= $lanes_top} {
    lappend above $strap
  }
}
if {[llength $below] == 0 || [llength $above] == 0} {
  error "no VDD strap below or above the lanes"
}
set stripe_bottom [lindex $below end 0]
set stripe_top [lindex $above 0 1]

# One stripe a channel, on the manufacturing grid
set grid [expr {round(0.005 * $dbu)}]
set swire [odb::dbSWire_create $net ROUTED]
for {set lane 0} {$lane < 3} {incr lane} {
  set west [lindex $lane_boxes $lane 1]
  set east [lindex $lane_boxes [expr {$lane + 1}] 0]
  set centre [expr {(($west + $east) / 2 / $grid) * $grid}]
  set left [expr {$centre - $stripe_width / 2}]
  if {$left - $west < $stripe_width / 2 || $east - ($left + $stripe_width) < $stripe_width / 2} {
    error [format "channel %d is too narrow for a stripe of %.2f um" $lane [expr {double($stripe_width) / $dbu}]]
  }
  odb::dbSBox_create $swire $stripe_layer $left $stripe_bottom [expr {$left + $stripe_width}] $stripe_top STRIPE
  set vias 0
  foreach strap $straps {
    lassign $strap low high
    if {$low >= $stripe_bottom && $high <= $stripe_top} {
      odb::dbSBox_create $swire $via $centre [expr {($low + $high) / 2}] STRIPE
      incr vias
    }
  }
  puts [format "Channel %d: VDD stripe at x = %.3f um, y = %.2f to %.2f um, %d vias" $lane \
    [expr {double($centre) / $dbu}] [expr {double($stripe_bottom) / $dbu}] \
    [expr {double($stripe_top) / $dbu}] $vias]
}

write_db $::env(SUPPLY_OUT)
