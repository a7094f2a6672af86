# Delay cells at top registers that flat timing reads short of hold
# Flat timing of top 51 with lane 30 (make flat-timing) read -0.005 ns of hold
# at the fast corner, in every mode, at one register of the top: the MBIST
# controller's parsed_event_q[17], fed from lane 1's eb_parsed_event[1]. The
# top's own sign-off times that path through the lane's timing view, with the
# margin of its ECO rounds; the next top register in flat timing reads +0.034
# ns. Each register listed gets a delay cell just ahead of its D pin. Only the
# nets of the cells that move are routed again. HOLD_IN is read and HOLD_OUT
# written. The script made top 51's final database at commit e08fd55 and is
# not part of the build of later layouts, which are judged by flat timing
# afresh.
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set_thread_count $threads

read_liberty $cell_lib(fast)
foreach macro $sram_macros {
  read_liberty [sram_lib $macro fast]
}
foreach block $hard_blocks {
  read_liberty $block_dir($block)/${block}_fast.lib
}
read_db $::env(HOLD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

set registers [list {u_mbist_ctrl.parsed_event_q\[17\]$_DFF_PN0_}]

# Cell places before the edit
proc places {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [$inst getLocation]
  }
  return $result
}

remove_fillers
set before [places]
global_route -start_incremental
set touched {}
foreach name $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer_name [format "flat_hold_delay_%d" [llength $touched]]
  insert_buffer -net [$net getName] -load_pins [get_pins [$inst getName]/D] -buffer_cell $hold_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  lappend touched [$net getName] [[$iterm getNet] getName]
  puts "Flat hold: $hold_cell ahead of $name/D"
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
puts "Flat hold: [llength $registers] delay cells, $moved cells placed or moved, [llength $touched] nets routed again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
detailed_route -output_drc $::env(BUILD)/reports/10_hold_drc.rpt -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets} {
  error "$antenna_nets antenna violations after the flat hold edit"
}
write_db $::env(HOLD_OUT)
