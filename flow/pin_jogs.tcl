# Metal2 jogs at the SRAM pins
# An SRAM pin that lies between two Metal2 tracks is reached by the router
# through a short jog: a vertical wire on the track, a horizontal step of
# less than one track just outside the macro's edge, and a last vertical into
# the pin. The step's inner corner and the corner where that last wire meets
# the pin's shape stand 0.2099 um apart, and sign-off's deck reads a Metal2
# notch there (M2.b, 0.21 um); the technology LEF gives the router no such
# rule. Tops 26, 30 and 32 each had one such marker at a FIFO macro's south
# edge. Where the net's wire already runs horizontally below the step, past
# the pin's column, this stage moves the step down onto that wire, so that
# the last vertical runs straight into the pin. The step moves one track at
# most, and the new metal lies inside the old jog's outline. It edits wires only: no
# cell, pin or net changes, and the database keeps every other wire.
# JOG_IN is the routed database, JOG_OUT the one written.

read_db $::env(JOG_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set near_edge [expr {round(0.3 * $dbu)}]
set max_step [expr {round(0.5 * $dbu)}]
# The step moves down by one horizontal Metal2 track at most, so that the
# new vertical stays between the old one and the run below: a longer one
# would take a column that other nets may use.
set max_drop [expr {round(0.42 * $dbu)}]

# A wire as a list of paths, each {layer items}, an item being {P x y},
# {E x y ext} or {V via}. Returns "" for a wire with junctions, shorts,
# rectangles or vias other than the technology's.
proc decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] {}]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lset path 1 [concat [lindex $path 1] [list [list P $x $y]]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      lset path 1 [concat [lindex $path 1] [list [list E $x $y $ext]]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset path 1 [concat [lindex $path 1] [list [list V [$decoder getTechVia]]]]
    } elseif {$op == $odb::dbWireDecoder_RULE || $op == $odb::dbWireDecoder_ITERM
              || $op == $odb::dbWireDecoder_BTERM} {
      continue
    } else {
      return ""
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc encode_wire {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer items
    $encoder newPath $layer ROUTED
    foreach item $items {
      switch [lindex $item 0] {
        P { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        E { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        V { $encoder addTechVia [lindex $item 1] }
      }
    }
  }
  $encoder end
}

# Two-point Metal2 segments of a wire: {index x1 y1 x2 y2}
proc metal2_segments {paths} {
  set segments {}
  set index 0
  foreach path $paths {
    lassign $path layer items
    if {[$layer getName] eq "Metal2" && [llength $items] == 2
        && [lindex $items 0 0] ne "V" && [lindex $items 1 0] ne "V"} {
      lappend segments [list $index [lindex $items 0 1] [lindex $items 0 2] \
        [lindex $items 1 1] [lindex $items 1 2]]
    }
    incr index
  }
  return $segments
}

# How many paths of a wire have a point at (x, y)
proc degree {paths x y} {
  set count 0
  foreach path $paths {
    foreach item [lindex $path 1] {
      if {[lindex $item 0] ne "V" && [lindex $item 1] == $x && [lindex $item 2] == $y} {
        incr count
      }
    }
  }
  return $count
}

set jog_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    # The pin's edge on the macro's outline, and the side outside it
    if {[$pin yMin] == [$inst_box yMin]} {
      set edge [$pin yMin]
      set outward -1
    } elseif {[$pin yMax] == [$inst_box yMax]} {
      set edge [$pin yMax]
      set outward 1
    } else {
      continue
    }
    set paths [decode_wire [$net getWire]]
    if {$paths eq ""} {
      continue
    }
    set segments [metal2_segments $paths]
    # The last vertical into the pin: one end inside the pin's outline
    foreach last $segments {
      lassign $last last_index x1 y1 x2 y2
      if {$x1 != $x2 || $x1 < [$pin xMin] || $x1 > [$pin xMax]} {
        continue
      }
      set xp $x1
      # The end deeper inside the macro is on the pin, the other one at
      # the step, which may lie just inside the edge.
      if {$outward * ($edge - $y1) > $outward * ($edge - $y2)} {
        set y_pin $y1
        set yj $y2
      } else {
        set y_pin $y2
        set yj $y1
      }
      if {$outward * ($edge - $y_pin) <= 0 || abs($yj - $edge) > $near_edge} {
        continue
      }
      # The step at yj, the vertical at xa below it, the horizontal at y0
      set found 0
      foreach step $segments {
        lassign $step step_index sx1 sy1 sx2 sy2
        if {$sy1 != $yj || $sy2 != $yj || $step_index == $last_index} {
          continue
        }
        if {$sx1 == $xp} {
          set xa $sx2
        } elseif {$sx2 == $xp} {
          set xa $sx1
        } else {
          continue
        }
        if {$xa == $xp || abs($xa - $xp) > $max_step} {
          continue
        }
        foreach rise $segments {
          lassign $rise rise_index rx1 ry1 rx2 ry2
          if {$rx1 != $xa || $rx2 != $xa || $rise_index == $step_index} {
            continue
          }
          if {$ry1 == $yj} {
            set y0 $ry2
          } elseif {$ry2 == $yj} {
            set y0 $ry1
          } else {
            continue
          }
          if {$outward * ($y0 - $yj) <= 0 || abs($y0 - $yj) > $max_drop} {
            continue
          }
          foreach run $segments {
            lassign $run run_index hx1 hy1 hx2 hy2
            if {$hy1 != $y0 || $hy2 != $y0 || $run_index == $rise_index} {
              continue
            }
            if {$hx1 == $xa} {
              set xb $hx2
            } elseif {$hx2 == $xa} {
              set xb $hx1
            } else {
              continue
            }
            # The run passes the pin's column on the far side from xa.
            if {($xb - $xp) * ($xa - $xp) >= 0} {
              continue
            }
            if {[degree $paths $xa $yj] != 2 || [degree $paths $xa $y0] != 2 || [degree $paths $xp $yj] != 2} {
              continue
            }
            set found [list $last_index $step_index $rise_index $run_index $xp $y_pin $xa $xb $y0 $yj]
            break
          }
          if {$found ne "0"} {
            break
          }
        }
        if {$found ne "0"} {
          break
        }
      }
      if {$found eq "0"} {
        continue
      }
      lassign $found last_index step_index rise_index run_index xp y_pin xa xb y0 yj
      # The last vertical keeps its pin end as it was.
      set items [lindex $paths $last_index 1]
      set pin_item [lindex $items [expr {[lindex $items 0 2] == $y_pin ? 0 : 1}]]
      lset paths $last_index 1 [list [list P $xp $y0] $pin_item]
      lset paths $run_index 1 [list [list P $xp $y0] [list P $xb $y0]]
      set kept {}
      set index 0
      foreach path $paths {
        if {$index != $step_index && $index != $rise_index} {
          lappend kept $path
        }
        incr index
      }
      encode_wire [$net getWire] $kept
      puts [format "Jog: %s at %s/%s, step at y %.3f from x %.3f moved down to y %.3f" \
        [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
        [expr {double($yj) / $dbu}] [expr {double($xa) / $dbu}] [expr {double($y0) / $dbu}]]
      incr jog_count
      break
    }
  }
}
puts "Jog: $jog_count steps at SRAM pins moved"
write_db $::env(JOG_OUT)
