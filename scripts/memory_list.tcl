# Memory list of both routed levels, with BIST grouping and port timing in func
# Each level is timed in a session of its own (MEMORY_LIST_LEVEL), which writes
# a table. A last session writes the document from both tables and the MBIST
# bench log.

source flow/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting MEMORY_LIST_LEVEL ""]
set database(zsd_lane) [setting LANE_DB build/zsd_lane/10_fanout.odb]
set database(zsd_top) [setting TOP_DB build/zsd_top/10_jogs.odb]
set parasitics(zsd_lane) [setting LANE_PARASITICS build/zsd_lane/final]
set parasitics(zsd_top) [setting TOP_PARASITICS build/zsd_top/final]
set lane_views [setting LANE_VIEWS build/zsd_lane/final]
set bench_log [setting MBIST_LOG build/memory_list/mbist.log]
set out [setting MEMORY_LIST_OUT build/memory_list]
set document [setting MEMORY_LIST_DOC doc/memory_list.rst]
set corners {slow fast}

proc fail {message} {
  puts "memory_list: FAIL $message"
  exit 1
}

# Memories of the specification: level, instance in the level, macro, use,
# BIST group and bit of TOP_BIST_FAIL (lane i adds 3i)
set memories {
  zsd_lane {g_buffer[0].u_buffer.u_macro} RM_IHPSG13_1P_256x48_c2_bm_bist {waveform buffer 0} 1 0
  zsd_lane {g_buffer[1].u_buffer.u_macro} RM_IHPSG13_1P_256x48_c2_bm_bist {waveform buffer 1} 1 1
  zsd_lane {u_directory.u_macro} RM_IHPSG13_1P_64x64_c2_bm_bist {directory} 2 2
  zsd_top {u_out_fifo.g_macro[0].u_sram.u_macro} RM_IHPSG13_1P_256x64_c2_bm_bist {output FIFO, even words} 3 12
  zsd_top {u_out_fifo.g_macro[1].u_sram.u_macro} RM_IHPSG13_1P_256x64_c2_bm_bist {output FIFO, odd words} 3 13
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Input pins by the figures they go to. Pins outside these groups must be tied.
set pin_groups {
  address A_ADDR*
  write_enable A_WEN
  data A_DIN*
  enables {A_MEN A_REN}
  bist {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*}
}
set functional_groups {address write_enable data enables}

set table_file [file join $out %s.txt]

proc table_name {level} {
  return [format $::table_file $level]
}

# Names as written in the netlist, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Bus bits as ranges: A_DIN[32] to A_DIN[63] as A_DIN[63:32]
proc bus_ranges {pins} {
  set bits [dict create]
  set ranges {}
  foreach pin $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      lappend ranges $pin
    }
  }
  dict for {bus numbers} $bits {
    set numbers [lsort -integer $numbers]
    set first [lindex $numbers 0]
    set previous $first
    foreach bit [concat [lrange $numbers 1 end] {{}}] {
      if {$bit ne "" && $bit == $previous + 1} {
        set previous $bit
        continue
      }
      lappend ranges [expr {$first == $previous ? "$bus\[$first\]" : "$bus\[$previous:$first\]"}]
      set first $bit
      set previous $bit
    }
  }
  return $ranges
}

if {$level ne ""} {

  # Timing of one level
  if {$level ni {zsd_lane zsd_top}} {
    fail "MEMORY_LIST_LEVEL is $level, and the levels are zsd_lane and zsd_top"
  }
  source flow/$level.tcl
  set_thread_count [expr {min($threads, 4)}]
  set table [table_name $level]
  file mkdir $out
  file delete $table

  # Inputs
  set level_database $database($level)
  set libraries [dict create]
  set spef_files [dict create]
  foreach corner $corners {
    dict lappend libraries $corner $cell_lib($corner)
    foreach macro $sram_macros {
      dict lappend libraries $corner [sram_lib $macro $corner]
    }
    if {$level eq "zsd_top"} {
      dict lappend libraries $corner $lane_views/zsd_lane_$corner.lib
    }
    dict set spef_files $corner $parasitics($level)/${level}_$corner.spef
  }
  foreach file [concat $level_database {*}[dict values $libraries] [dict values $spef_files]] {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach library [dict get $libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $level_database
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    fail "$level_database has no routed wires, so no parasitics belong to it"
  }

  set rows {}
  proc figure {instance key value} {
    if {$value eq ""} {
      fail "$instance: no figure for $key"
    }
    lappend ::rows [list $instance $key $value]
  }

  # Loads that a macro output reaches through buffers and inverters, as
  # instance and pin; antenna diodes are counted apart.
  proc read_leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        incr ::diodes
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        incr ::read_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[read_leaves [$output getNet]]
          }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm port]
      }
    }
    return $found
  }

  proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
      && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}]
  }

  # Macros and their read paths
  # Each connected read data pin must reach flop data pins through buffers
  # and inverters alone. Anything else on the way (a multiplexer, a scan or
  # test cell, a port) fails the list. A read data pin that no register
  # takes must belong to a data bit that is always written as a constant.
  set level_memories {}
  foreach {memory_level instance macro use group bit} $memories {
    if {$memory_level ne $level} {
      continue
    }
    lappend level_memories $instance
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
      fail "$level_database has no macro $instance"
    }
    if {[[$inst getMaster] getName] ne $macro} {
      fail "$instance is a [[$inst getMaster] getName], not a $macro"
    }
    set macro_inst($instance) $inst
    figure $instance master $macro
    figure $instance orientation [$inst getOrient]

    set tied {}
    set read_pins {}
    set unread {}
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match A_DOUT* $pin_name]} {
        if {$net eq "NULL"} {
          lappend unread $pin_name
        } else {
          lappend read_pins $pin_name
        }
        continue
      }
      if {$net eq "NULL"} {
        fail "$instance/$pin_name is not connected"
      }
      set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}]
      if {[llength $drivers] == 1 && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
        lappend tied $pin_name
      }
    }
    if {![llength $read_pins]} {
      fail "$instance has no connected read data pin"
    }
    foreach pin_name $unread {
      set bit [string map {A_DOUT A_DIN} $pin_name]
      if {$bit ni $tied} {
        fail "$instance/$pin_name is not connected, and $bit is written from logic"
      }
    }
    set tied_pins($instance) $tied
    set macro_read_pins($instance) $read_pins
    figure $instance tied [join [bus_ranges $tied] ", "]
    figure $instance unread [expr {[llength $unread] ? [join [bus_ranges $unread] ", "] : "none"}]

    set ::read_buffers 0
    set ::diodes 0
    set captures {}
    set capture_masters [dict create]
    foreach pin_name $read_pins {
      set leaves [read_leaves [[$inst findITerm $pin_name] getNet]]
      if {![llength $leaves]} {
        fail "$instance/$pin_name reaches no register"
      }
      foreach leaf $leaves {
        lassign $leaf load load_pin
        if {$load_pin eq "port"} {
          fail "$instance/$pin_name reaches the port [$load getName] before any register"
        }
        set load_name [plain [$load getName]]
        set load_master [[$load getMaster] getName]
        if {![is_flop $load] || $load_pin ne "D"} {
          fail "$instance/$pin_name reaches $load_name/$load_pin ($load_master), not a flop's data pin"
        }
        if {$load_name ni $captures} {
          lappend captures $load_name
          dict incr capture_masters $load_master
        }
      }
    }
    set capture_flops($instance) $captures
    figure $instance read_bits [llength $read_pins]
    figure $instance capture_registers [llength $captures]
    figure $instance capture_masters [join [lmap {name count} $capture_masters {list $count $name}] ", "]
    figure $instance read_buffers $::read_buffers
    figure $instance read_diodes $::diodes
  }
  set macro_count 0
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      incr macro_count
    }
  }
  if {$macro_count != [llength $level_memories]} {
    fail "$level_database holds $macro_count SRAM macros, and the memory list expects [llength $level_memories]"
  }

  # Parasitics
  # Each corner's SPEF file comes from the level's views and must be newer
  # than the database it was extracted from. A driver without parasitics
  # counts only where its net has a load. Tie cells and dangling drivers have none.
  foreach file [dict values $spef_files] {
    if {[file mtime $file] < [file mtime $level_database]} {
      fail "$file is older than $level_database, so it was not extracted from it"
    }
  }
  sta::redirect_string_begin
  foreach corner $corners {
    read_spef -corner $corner [dict get $spef_files $corner]
  }
  set messages [sta::redirect_string_end]
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    fail "the parasitics do not fit $level_database: $line"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no counts"
  }
  if {$partial} {
    fail "$partial drivers of $level_database are partially annotated"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
      if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        lappend loaded $name
      }
      continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      fail "report_parasitic_annotation names $name, which is no pin"
    }
    set net [$port getNet]
    if {$net ne "NULL" && [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers of $level_database have no parasitics: [lrange $loaded 0 4]"
  }

  # Constraints of the functional mode, with the built tree's clock
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc sdc/$level.sdc
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Latest arrival of the rising clock edge at a pin in one corner, in seconds
  # with the constraints' derate. The path's tag names its corner.
  proc clock_arrival {pin corner} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
    if {$latest eq ""} {
      fail "no clock arrives at [get_full_name $pin] in the $corner corner"
    }
    return $latest
  }

  # Worst slack over pins in one corner; every pin must have a path.
  proc pin_slacks {pins delay corner} {
    set worst ""
    set timed [dict create]
    foreach path_end [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
        -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [$path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1} {
        fail "[get_full_name [$path_end pin]] has no $delay slack in the $corner corner"
      }
      dict set timed [get_full_name [$path_end pin]] 1
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set missing [lmap pin $pins {expr {[dict exists $timed [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
    if {[llength $missing]} {
      fail "[llength $missing] pins have no $delay timing path in the $corner corner: [lrange $missing 0 4]"
    }
    return $worst
  }

  foreach instance $level_memories {
    set cell [get_cells $instance]

    # Inputs by group, those tied and those without a check in the macro's Liberty aside
    set grouped [dict create]
    dict for {group patterns} $pin_groups {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          dict set grouped [get_full_name $pin] $group
        }
      }
    }
    set timed [dict create]
    set unchecked {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      set pin_name [string range $name [string length $instance/] end]
      if {[get_property $pin is_clock] || $pin_name in $tied_pins($instance)} {
        continue
      }
      if {![dict exists $grouped $name]} {
        fail "$name is neither tied nor a pin of the timed groups"
      }
      set checked 0
      foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] in {setup hold}} {
          set checked 1
        }
      }
      if {!$checked} {
        lappend unchecked $pin_name
        continue
      }
      dict lappend timed [dict get $grouped $name] $pin
    }
    figure $instance unchecked [expr {[llength $unchecked] ? [join [bus_ranges $unchecked] ", "] : "none"}]
    dict for {group patterns} $pin_groups {
      if {![dict exists $timed $group]} {
        fail "$instance has no timed pin in the group $group"
      }
      set pins [dict get $timed $group]
      figure $instance ${group}_pins [llength $pins]
      figure $instance ${group}_setup [ns [pin_slacks $pins max slow]]
      figure $instance ${group}_hold [ns [pin_slacks $pins min fast]]
    }

    # Clock-to-output from the Liberty at each pin's own slew and load, the
    # slowest bit at the slow corner and the fastest at the fast one
    set clock_pin [get_pins $instance/A_CLK]
    set slowest ""
    set fastest ""
    foreach pin_name $macro_read_pins($instance) {
      set pin [get_pins $instance/$pin_name]
      set arcs 0
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        foreach arc [$edge timing_arcs] {
          incr arcs
          set delay [$edge arc_delay $arc [sta::find_scene slow] max]
          if {$slowest eq "" || $delay > $slowest} {
            set slowest $delay
          }
          set delay [$edge arc_delay $arc [sta::find_scene fast] min]
          if {$fastest eq "" || $delay < $fastest} {
            set fastest $delay
          }
        }
      }
      if {!$arcs} {
        fail "$instance/$pin_name has no clock-to-output arc from A_CLK"
      }
    }
    figure $instance clock_to_output_slow [ns $slowest]
    figure $instance clock_to_output_fast [ns $fastest]

    # Capture registers
    set capture_pins [lmap flop $capture_flops($instance) {get_pins $flop/D}]
    set capture_clocks [lmap flop $capture_flops($instance) {get_pins $flop/CLK}]
    figure $instance capture_setup [ns [pin_slacks $capture_pins max slow]]
    figure $instance capture_hold [ns [pin_slacks $capture_pins min fast]]

    # Clock arrival at the macro and at the registers around it
    set launch_clocks {}
    set launch_ports {}
    foreach group $functional_groups {
      foreach start [get_fanin -to [dict get $timed $group] -flat -startpoints_only] {
        if {[$start is_top_level_port]} {
          lappend launch_ports [get_full_name $start]
        } elseif {[get_property $start is_clock]} {
          lappend launch_clocks $start
        } else {
          fail "[get_full_name $start] launches into $instance and is neither a port nor a register clock"
        }
      }
    }
    set launch_clocks [lsort -unique $launch_clocks]
    figure $instance launch_registers [llength $launch_clocks]
    figure $instance launch_ports [expr {[llength $launch_ports] ? [join [lsort -unique $launch_ports] ", "] : "none"}]
    foreach corner $corners {
      figure $instance clock_$corner [ns [clock_arrival $clock_pin $corner]]
      foreach {kind pins} [list launch $launch_clocks capture $capture_clocks] {
        set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin $corner}]]
        figure $instance ${kind}_${corner}_min [ns [lindex $arrivals 0]]
        figure $instance ${kind}_${corner}_max [ns [lindex $arrivals end]]
      }
    }
  }

  # The lanes at the top
  if {$level eq "zsd_top"} {
    foreach lane $lanes {
      set inst [$block findInst $lane]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "zsd_lane"} {
        fail "$level_database has no lane $lane"
      }
    }
    figure level lanes $lanes
  }

  set stream [open $table w]
  puts $stream [list database $level_database]
  puts $stream [list parasitics {*}[dict values $spef_files]]
  foreach row $rows {
    puts $stream $row
  }
  close $stream
  puts "memory_list: $level, [llength $level_memories] macros, written to $table"
  exit
}

# Document
# The level tables must come from the databases named here, and be newer.
foreach table_level {zsd_lane zsd_top} {
  set table [table_name $table_level]
  if {![file readable $table]} {
    fail "$table is missing: run this script with MEMORY_LIST_LEVEL=$table_level first"
  }
  if {![file readable $database($table_level)]} {
    fail "database $database($table_level) is missing"
  }
  if {[file mtime $table] < [file mtime $database($table_level)]} {
    fail "$table is older than $database($table_level)"
  }
  set stream [open $table]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  lassign [lindex $lines 0] key read_database
  if {$key ne "database" || $read_database ne $database($table_level)} {
    fail "$table was not made from $database($table_level)"
  }
  set read_parasitics($table_level) [lrange [lindex $lines 1] 1 end]
  foreach line [lrange $lines 2 end] {
    lassign $line instance key value
    set result($instance,$key) $value
  }
}

proc value {instance key} {
  if {![info exists ::result($instance,$key)]} {
    fail "no figure $key for $instance in the level tables"
  }
  return $::result($instance,$key)
}

# MBIST bench
# The march of a group takes one operation a cycle, ten for each word; the
# bench gives the whole run from mbist_start to mbist_done.
if {![file readable $bench_log]} {
  fail "$bench_log is missing: run tb/run.sh mbist into it"
}
set stream [open $bench_log]
set bench_text [read $stream]
close $stream
if {![regexp -line {^BENCH PASS} $bench_text]} {
  fail "$bench_log holds no BENCH PASS"
}
if {![regexp -line {^FIGURE mbist_cycles (\d+)$} $bench_text -> run_cycles]} {
  fail "$bench_log gives no mbist_cycles figure"
}
if {![regexp -line {^MBIST run of (\d+) cycles, mbist_fail 0$} $bench_text -> cycles] || $cycles != $run_cycles} {
  fail "$bench_log shows no passing MBIST run of $run_cycles cycles"
}
set march_operations 10
set groups [dict create]
foreach {memory_level instance macro use group bit} $memories {
  if {![regexp {_(\d+)x(\d+)_} $macro -> words width]} {
    fail "$macro gives no size in its name"
  }
  if {[dict exists $groups $group words] && [dict get $groups $group words] != $words} {
    fail "BIST group $group holds macros of [dict get $groups $group words] and $words words"
  }
  dict set groups $group words $words
  set count [expr {$memory_level eq "zsd_lane" ? [llength $lanes] : 1}]
  dict set groups $group count [expr {([dict exists $groups $group count] ? [dict get $groups $group count] : 0) + $count}]
  lappend group_uses($group) $use
}
set march_cycles 0
dict for {group fields} $groups {
  dict set groups $group cycles [expr {$march_operations * [dict get $fields words]}]
  incr march_cycles [dict get $groups $group cycles]
}
if {$run_cycles < $march_cycles} {
  fail "the bench's run of $run_cycles cycles is shorter than the march of $march_cycles"
}
set memory_count [tcl::mathop::+ {*}[lmap group [dict keys $groups] {dict get $groups $group count}]]
if {$memory_count != 14} {
  fail "the list holds $memory_count memories, not 14"
}

# Rows in the order of the chip: lanes 0 to 3, then the top
set lane_instances [value level lanes]
set rows {}
foreach lane $lane_instances {
  set index [string range $lane end end]
  foreach {memory_level instance macro use group bit} $memories {
    if {$memory_level eq "zsd_lane"} {
      lappend rows [list $lane/$instance $instance $macro $use $group [expr {3 * $index + $bit}]]
    }
  }
}
foreach {memory_level instance macro use group bit} $memories {
  if {$memory_level eq "zsd_top"} {
    lappend rows [list $instance $instance $macro $use $group $bit]
  }
}

proc slack {value} {
  return [format %+.3f $value]
}

proc thousands {number} {
  return [regsub -all {(\d)(?=(\d{3})+$)} $number {\1,}]
}

proc cell {text} {
  return "     - $text"
}

set stream [open $document w]
puts $stream ".. Generated by scripts/memory_list.tcl (make memory-list) from $database(zsd_lane) and $database(zsd_top),"
puts $stream "   with the parasitics [join [concat $read_parasitics(zsd_lane) $read_parasitics(zsd_top)] {, }]"
puts $stream "   and the MBIST bench log $bench_log. Do not edit."
puts $stream ""
puts $stream "Memory list"
puts $stream "-----------"
puts $stream ""
puts $stream "The block holds [llength $rows] single-port SRAMs of the kit with a BIST port, three in each"
puts $stream "lane and the two output FIFO macros at the top. Each wrapper ties ``A_DLY`` and both"
puts $stream "bit masks high. The MBIST controller marches the memories in three groups, one"
puts $stream "group after another and every memory of a group in parallel, and the fail bit of"
puts $stream "each memory is read at ``TOP_BIST_FAIL``. This section is generated by"
puts $stream "``make memory-list`` from the final databases of both levels."
puts $stream ""
puts $stream ".. list-table:: Memories"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - instance"
puts $stream "     - macro"
puts $stream "     - use"
puts $stream "     - BIST group"
puts $stream "     - ``TOP_BIST_FAIL`` bit"
foreach row $rows {
  lassign $row path instance macro use group bit
  puts $stream "   * - ``$path``"
  puts $stream [cell "``$macro``"]
  puts $stream [cell $use]
  puts $stream [cell $group]
  puts $stream [cell $bit]
}
puts $stream ""
puts $stream "Group 1 runs first. March C- takes $march_operations operations a word, one a cycle, so the march"
puts $stream "cycles below follow from the controller's sequence. The bench's ``mbist`` run"
puts $stream "measured the whole run, from ``mbist_start`` to ``mbist_done``, at [thousands $run_cycles] cycles. The"
puts $stream "[expr {$run_cycles - $march_cycles}] cycles beyond the march stop and drain the lanes, let the stop settle, and"
puts $stream "collect the last compares."
puts $stream ""
puts $stream ".. list-table:: BIST groups"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - group"
puts $stream "     - memories"
puts $stream "     - words"
puts $stream "     - march cycles"
dict for {group fields} $groups {
  puts $stream "   * - $group"
  puts $stream [cell "[dict get $fields count]: [join $group_uses($group) {; }]"]
  puts $stream [cell [dict get $fields words]]
  puts $stream [cell [thousands [dict get $fields cycles]]]
}
puts $stream "   * - all"
puts $stream [cell $memory_count]
puts $stream [cell ""]
puts $stream [cell "[thousands $march_cycles], and [thousands $run_cycles] for the whole run"]
puts $stream ""
puts $stream "Macro port timing"
puts $stream "~~~~~~~~~~~~~~~~~"
puts $stream ""
puts $stream "The figures are OpenSTA's in ``func`` on the routed databases with the"
puts $stream "parasitics named above, setup at the slow corner and hold at the fast one. The"
puts $stream "lane's macros are timed in the lane's own database, the lane alone with its port"
puts $stream "budgets, so the four lanes share their figures. The FIFO macros are timed in"
puts $stream "the top's database with the lane's timing views. Clock-to-output is the"
puts $stream "macro's Liberty arc at the pin's own clock slew and load, for the slowest bit at"
puts $stream "the slow corner and the fastest bit at the fast one, before the 5% derate."
puts $stream ""
puts $stream ".. list-table:: Read port (ns)"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - instance"
puts $stream "     - clock-to-output, slow / fast"
puts $stream "     - capture registers"
puts $stream "     - capture setup, slow"
puts $stream "     - capture hold, fast"
foreach row $rows {
  lassign $row path instance
  puts $stream "   * - ``$path``"
  puts $stream [cell "[value $instance clock_to_output_slow] / [value $instance clock_to_output_fast]"]
  puts $stream [cell "[value $instance capture_registers] for [value $instance read_bits] bits"]
  puts $stream [cell [slack [value $instance capture_setup]]]
  puts $stream [cell [slack [value $instance capture_hold]]]
}
puts $stream ""
puts $stream ".. list-table:: Worst slack at the macro inputs, setup (slow) / hold (fast), ns"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - instance"
puts $stream "     - ``A_ADDR``"
puts $stream "     - ``A_WEN``"
puts $stream "     - ``A_DIN``"
puts $stream "     - ``A_MEN``, ``A_REN``"
puts $stream "     - BIST port"
foreach row $rows {
  lassign $row path instance
  puts $stream "   * - ``$path``"
  foreach group {address write_enable data enables bist} {
    puts $stream [cell "[slack [value $instance ${group}_setup]] / [slack [value $instance ${group}_hold]]"]
  }
}
puts $stream ""

# Pins outside the timing tables
puts $stream "Inputs tied to a constant have no path and stand outside the figures above, and"
puts $stream "so do inputs on which the macro's Liberty has no check."
puts $stream ""
puts $stream ".. list-table:: Inputs without a timing check"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - instance"
puts $stream "     - tied"
puts $stream "     - no check in the Liberty"
foreach {memory_level instance macro use group bit} $memories {
  set path [expr {$memory_level eq "zsd_lane" ? "u_laneN/$instance" : $instance}]
  puts $stream "   * - ``$path``"
  puts $stream [cell [join [lmap pin [split [value $instance tied] ,] {string cat ``[string trim $pin]``}] {, }]]
  set unchecked [value $instance unchecked]
  puts $stream [cell [expr {$unchecked eq "none" ? "none" : [join [lmap pin [split $unchecked ,] {string cat ``[string trim $pin]``}] {, }]}]]
}
puts $stream ""
set unread [lmap {memory_level instance macro use group bit} $memories {
  expr {[value $instance unread] eq "none" ? [continue] : "``$instance/[value $instance unread]``"}
}]
if {[llength $unread]} {
  puts $stream "No register reads [join $unread {, }], whose data inputs are tied."
  puts $stream ""
}
puts $stream "The macro clock branches off the clock tree early, so that a macro's read data"
puts $stream "have most of a cycle to reach their capture registers and the macro's hold"
puts $stream "checks take the early clock. Arrivals are the latest of the rising edge, with the"
puts $stream "5% derate, from the lane's ``clk`` pin for the lane's macros and from the block's"
puts $stream "``clk`` pin for the FIFO macros. The launching registers drive ``A_ADDR``, ``A_WEN``,"
puts $stream "``A_DIN``, ``A_MEN`` and ``A_REN``, and the capturing registers take ``A_DOUT``."
set launch_ports [lmap {memory_level instance macro use group bit} $memories {
  expr {[value $instance launch_ports] eq "none" ? [continue] : "``$instance`` from [value $instance launch_ports]"}
}]
if {[llength $launch_ports]} {
  puts $stream "Ports also reach the macro inputs straight: [join $launch_ports {; }]."
}
puts $stream ""
foreach corner $corners {
  puts $stream ".. list-table:: Clock arrival, $corner corner (ns)"
  puts $stream "   :header-rows: 1"
  puts $stream ""
  puts $stream "   * - instance"
  puts $stream "     - ``A_CLK``"
  puts $stream "     - launching registers"
  puts $stream "     - capturing registers"
  foreach row $rows {
    lassign $row path instance
    puts $stream "   * - ``$path``"
    puts $stream [cell [value $instance clock_$corner]]
    puts $stream [cell "[value $instance launch_${corner}_min] to [value $instance launch_${corner}_max] ([value $instance launch_registers])"]
    puts $stream [cell "[value $instance capture_${corner}_min] to [value $instance capture_${corner}_max] ([value $instance capture_registers])"]
  }
  puts $stream ""
}

puts $stream "Read data capture"
puts $stream "~~~~~~~~~~~~~~~~~"
puts $stream ""
puts $stream "No test logic stands between a macro's read data and its capture register. The"
puts $stream "generator of this list traces every connected ``A_DOUT`` pin forward through"
puts $stream "buffers and inverters alone and fails unless each one ends on the data pin (``D``)"
puts $stream "of a flop. A multiplexer, a scan input or any other cell on the way would stop"
puts $stream "the list. On these databases:"
puts $stream ""
puts $stream ".. list-table:: Read paths"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - instance"
puts $stream "     - read bits"
puts $stream "     - buffers on the way"
puts $stream "     - capture flops"
foreach {memory_level instance macro use group bit} $memories {
  set path [expr {$memory_level eq "zsd_lane" ? "u_laneN/$instance" : $instance}]
  puts $stream "   * - ``$path``"
  puts $stream [cell [value $instance read_bits]]
  puts $stream [cell [value $instance read_buffers]]
  puts $stream [cell [join [lmap entry [split [value $instance capture_masters] ,] {
    lassign [string trim $entry] count master
    string cat "$count ``$master``"
  }] {, }]]
}
puts $stream ""
puts $stream "The capture flops are mux-D scan flops, whose scan multiplexer sits behind the"
puts $stream "``D`` pin inside the cell and takes ``D`` whenever ``scan_en`` is low. The bench's"
puts $stream "``mbist`` run reads every word of every memory through these registers and"
puts $stream "compares it in the lane or the FIFO, so a break on the way would fail the run."
close $stream
puts "memory_list: PASS, [llength $rows] memories in $memory_count, written to $document"
