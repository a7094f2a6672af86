# No route beside the lanes
# The channels between the lanes and the die's east and west edges beside
# them have no rows, and nothing of the top belongs there. Left open, the
# global route took about 30 strip nets up a channel, along the rows north of
# the lanes and down another, and repair_design's repeaters on those detours
# stood in the channels, where no legal site lies within reach (top 35's
# trial route, DPL-0036). The channels are obstructed on every signal layer,
# and the same global route kept no overflow without them.
proc close_lane_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::hard_blocks} {
      lappend boxes [$inst getBBox]
    }
  }
  set boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set die [$block getDieArea]
  set low [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
  set high [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
  set edges [list [expr {[$die xMin] / double($dbu)}]]
  foreach box $boxes {
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  lappend edges [expr {[$die xMax] / double($dbu)}]
  foreach {left right} $edges {
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
    }
  }
  puts "Channels beside the lanes obstructed: [expr {[llength $edges] / 2}]"
}
