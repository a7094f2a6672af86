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
# most, and the new metal lies inside the old jog's outline. A wire with a
# patch rectangle cannot be written again here (see decode_wire), and one
# without a run below cannot take the move. Where the vertical before the
# step runs on past it by more than the layer's spacing, a patch fills the
# corner instead: a rectangle across the step's width, from the step's outer
# edge one spacing (0.21 um) further out, so that the vertical's edge and the
# pin's no longer stand 0.2099 um apart (top 40's marker at FIFO 0, on the
# 4:1 outline). It goes in only where no other net's Metal2, no supply shape
# and no macro pin stands within the spacing of it. The stage edits wires only: no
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
# {E x y ext}, {V via} or {R} for a patch rectangle. Returns "" for a wire
# with junctions, shorts or vias other than the technology's.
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
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch, whose extent the decoder gives Tcl no access to: such a
      # wire is read, never written again.
      lset path 1 [concat [lindex $path 1] [list [list R]]]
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

# Whether a decoded wire holds a patch rectangle
proc has_patch {paths} {
  foreach path $paths {
    foreach item [lindex $path 1] {
      if {[lindex $item 0] eq "R"} {
        return 1
      }
    }
  }
  return 0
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

set half_width [expr {[$metal2 getWidth] / 2}]
set spacing [$metal2 getSpacing]

# Metal2 rectangles of every other net near a point, built once when first
# needed: routed segments, Metal2 boxes of vias, supply shapes and macro pins.
# A patch rectangle in a routed wire, whose extent the decoder gives Tcl no
# access to, counts as a box of 0.5 um each side of the point it follows.
set metal2_rects ""
proc via_metal2_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "Metal2"} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
# A box of a macro's master where the instance stands
proc placed_box {inst box} {
  set master [$inst getMaster]
  set placed [$inst getBBox]
  set x0 [$placed xMin]
  set y0 [$placed yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX { return [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
    MY { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
    R180 {
      return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] \
        [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]]
    }
    default { error "macro [$inst getName] stands in orientation [$inst getOrient], which this stage does not read" }
  }
}
proc collect_metal2 {} {
  set rects {}
  set hw $::half_width
  set patch [expr {round(0.5 * $::dbu)}]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach rect [via_metal2_boxes $via $x $y] {
            lappend rects [list $net {*}$rect]
          }
        } elseif {[[$box getTechLayer] getName] eq "Metal2"} {
          lappend rects [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext $hw
        } else {
          lassign [$decoder getPoint_ext] x y ext
          set ext [expr {max($ext, $hw)}]
        }
        if {$previous ne "" && $layer eq "Metal2"} {
          lassign $previous px py pext
          set e [expr {max($ext, $pext)}]
          lappend rects [list $net [expr {min($px, $x) - ($px == $x ? $hw : $e)}] \
            [expr {min($py, $y) - ($py == $y ? $hw : $e)}] [expr {max($px, $x) + ($px == $x ? $hw : $e)}] \
            [expr {max($py, $y) + ($py == $y ? $hw : $e)}]]
        }
        set previous [list $x $y $ext]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        if {$previous ne ""} {
          lassign $previous x y
          set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          foreach rect [via_metal2_boxes $via $x $y] {
            lappend rects [list $net {*}$rect]
          }
        }
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_RECT && $previous ne "" && $layer eq "Metal2"} {
        lassign $previous x y
        lappend rects [list $net [expr {$x - $patch}] [expr {$y - $patch}] [expr {$x + $patch}] [expr {$y + $patch}]]
      }
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal2"} {
            lappend rects [list [$iterm getNet] {*}[placed_box $inst $box]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal2"} {
        lappend rects [list NULL {*}[placed_box $inst $box]]
      }
    }
  }
  puts "Jog: [llength $rects] Metal2 shapes of the design read for clearance"
  return $rects
}
# Whether any shape of another net stands within the spacing of the rectangles
proc clear_of_others {net new_rects} {
  if {$::metal2_rects eq ""} {
    set ::metal2_rects [collect_metal2]
  }
  foreach rect $::metal2_rects {
    lassign $rect other x1 y1 x2 y2
    if {$other eq $net} {
      continue
    }
    foreach new $new_rects {
      lassign $new nx1 ny1 nx2 ny2
      set dx [expr {max(0, $x1 - $nx2, $nx1 - $x2)}]
      set dy [expr {max(0, $y1 - $ny2, $ny1 - $y2)}]
      if {$dx * $dx + $dy * $dy < $::spacing * $::spacing} {
        return 0
      }
    }
  }
  return 1
}

# A Metal2 rectangle added to a net's wire as a path of its own: one point
# on the net's metal and the rectangle relative to it.
proc add_patch {net x y rect} {
  set scratch [odb::dbNet_create $::block "pin_jogs_patch"]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $::metal2 ROUTED
  $encoder addPoint $x $y
  lassign $rect x1 y1 x2 y2
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  [$net getWire] append $wire
  odb::dbNet_destroy $scratch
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
        # A patch across the step's outer side
        set patched 0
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
            # The vertical reaches past the patch's far edge.
            if {$outward * ($y0 - $yj) < $half_width + $spacing} {
              continue
            }
            # The pin's side that faces the vertical, where it stands clear
            # of the last vertical's metal, within the spacing of the
            # vertical's corner at the step's outer edge
            set side [expr {$xp > $xa ? 1 : -1}]
            set corner_x [expr {$xa + $side * $half_width}]
            set corner_y [expr {$yj + $outward * $half_width}]
            set pin_x [expr {$side > 0 ? [$pin xMin] : [$pin xMax]}]
            if {$side * ($pin_x - $corner_x) <= 0} {
              continue
            }
            # The last vertical's end inside the pin
            set end_item [lindex $paths $last_index 1 [expr {[lindex $paths $last_index 1 0 2] == $y_pin ? 0 : 1}]]
            set end_ext [expr {[lindex $end_item 0] eq "E" ? [lindex $end_item 3] : $half_width}]
            set end_y [expr {$y_pin - $outward * $end_ext}]
            # Only the corner where the last vertical's end meets the pin's
            # side is taken: where the side stands clear of the last vertical
            # down to the step instead (top 40's A_BIST_BM[36] at FIFO 0,
            # 0.200 um from the vertical's corner), the deck reads no marker.
            if {abs($pin_x - $xp) > $half_width} {
              continue
            }
            set dx [expr {double($pin_x - $corner_x)}]
            set dy [expr {double($end_y - $corner_y)}]
            if {$dx * $dx + $dy * $dy >= double($spacing) * $spacing} {
              continue
            }
            set inner [expr {$yj + $outward * $half_width}]
            set outer [expr {$inner + $outward * $spacing}]
            set patch [list [expr {min($xa, $xp) - $half_width}] [expr {min($inner, $outer)}] \
              [expr {max($xa, $xp) + $half_width}] [expr {max($inner, $outer)}]]
            if {![clear_of_others $net [list $patch]]} {
              puts [format "Jog: %s at %s/%s, step at y %.3f left: another net's metal stands within %.3f um" \
                [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
                [expr {double($yj) / $dbu}] [expr {double($spacing) / $dbu}]]
              continue
            }
            add_patch $net $xa $yj $patch
            puts [format "Jog: %s at %s/%s, step at y %.3f from x %.3f, corners %.4f um apart, patch (%.3f %.3f) to (%.3f %.3f)" \
              [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
              [expr {double($yj) / $dbu}] [expr {double($xa) / $dbu}] [expr {hypot($dx, $dy) / $dbu}] \
              {*}[lmap value $patch {expr {double($value) / $dbu}}]]
            incr jog_count
            set patched 1
            break
          }
          if {$patched} {
            break
          }
        }
        if {$patched} {
          break
        }
        continue
      }
      if {[has_patch $paths]} {
        puts "Jog: [$net getName] at [$inst getName]/[[$iterm getMTerm] getName] has a patch rectangle and is not written again"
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
