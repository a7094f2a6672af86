# Floorplan: outline, macros, pins, rows and scan flops
source flow/load.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Buffers from logic mapping
# Every buffer goes here, because the netlist has no clock tree yet.
remove_buffers

# Synthesized area, macros aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized cells %d, cell area %.0f um2, macro area %.0f um2" \
  [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area $macro_area]

odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Macro inputs driven by logic rather than tie cells, which hold repair will pad
proc logic_driven_inputs {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set drivers [lmap driver [$net getITerms] {
        expr {[$driver isOutputSignal] ? [[[$driver getInst] getMaster] getName] : [continue]}
      }]
      if {[lsearch -glob $drivers sg13g2_tie*] < 0} {
        incr count
      }
    }
  }
  return $count
}

# Outline, tracks, macros and pins of the level
source flow/${design}_floorplan.tcl

# Keep-outs around macros
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $inst
}
# A level may drop the narrow row ends that its macros leave, where no cell may go.
set row_options {}
if {[info exists narrow_row_width]} {
  set row_options [list -row_min_width $narrow_row_width]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo {*}$row_options

# Tie cells next to their loads
set cell_library [get_name [get_property [lindex [get_lib_cells [lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 10 $cell_library/[join $tie_low /]
repair_tie_fanout -separation 10 $cell_library/[join $tie_high /]

# Scan flops
# They replace the plain flops before the power grid, since scan_replace fails
# on IHP once the grid is built. Chains are stitched after placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

write_db $build/2_floorplan.odb
