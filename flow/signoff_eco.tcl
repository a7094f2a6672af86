# ECO on a routed level with the sign-off's own parasitics
# The flow's estimates and its own extraction each missed the sign-off's
# setup by 0.6 to 0.9 ns (lanes 13 and 14), so this round reads the SPEF of
# each corner that the sign-off's parasitics check wrote for ECO_IN, from
# ECO_SPEF. All three corners are loaded, since the macros' slew limits bind
# at the typical and the fast corner and the clock slew limit at the typical
# one. The edits:
#   - a buffer on each output port that no buffer drives;
#   - clock drivers whose register pins see more than ECO_CLOCK_SLEW at the
#     typical corner are cloned: the clone drives the far half of the sinks
#     from the same input net, so no sink gains a stage;
#   - with ECO_PORT_SKEW, clock buffers with high slew ahead of port
#     registers late on the tree take size 16;
#   - repair_design with margins, and a buffer beside each driver or load
#     that it leaves over its slew or capacitance limit;
#   - setup repair with a margin, hold repair,
#     and a delay cell ahead of each pin that hold repair leaves;
#   - diodes on the nets over the antenna ratio.
# Every signal wire is then routed again on the global routes, and antenna
# violations left on the detailed routes get diodes and one more route.
# Nets changed here have estimated parasitics, every other net the sign-off's.
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set build $::env(BUILD)
set corners {slow typ fast}
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef [sram_lef $macro]
}
foreach block $hard_blocks {
  read_lef $block_dir($block)/$block.lef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach macro $sram_macros {
    read_liberty -corner $corner [sram_lib $macro $corner]
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $block_dir($block)/${block}_$corner.lib
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/via_rc.tcl
source flow/clock_wires.tcl
source flow/clock_arrival.tcl
set_dont_use $dont_use_cells
file mkdir $build/reports
set report $build/reports/[file rootname [file tail $::env(ECO_OUT)]]

# The sign-off names its corners after the cells' Liberty files.
foreach corner $corners {
  regexp {sg13g2_stdcell_(.*)\.lib$} [file tail $cell_lib($corner)] -> corner_name
  set spef $::env(ECO_SPEF)/$corner_name.spef
  if {![file exists $spef]} {
    error "no sign-off parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}

proc report_corners {title} {
  foreach corner $::corners {
    puts "$title, $corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
  }
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_corners "Routed, with the sign-off's parasitics"
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} \
  -group_path_count 3 > ${report}_before_setup.rpt
sta::redirect_file_begin ${report}_before_drv.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
set antenna_nets [check_antennas -report_file ${report}_antennas_before.rpt]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# A name for a new instance and its net that no earlier ECO has taken: a
# second ECO on the first one's database starts its counts at 0 again.
proc fresh_name {base} {
  while {[$::block findInst "${base}_$::name_serial"] ne "NULL" || \
         [$::block findNet "${base}_$::name_serial"] ne "NULL" || \
         [$::block findNet "${base}_${::name_serial}_net"] ne "NULL"} {
    incr ::name_serial
  }
  set name "${base}_$::name_serial"
  incr ::name_serial
  return $name
}
set name_serial 0

# Chains of rebuffer cells
# With ECO_REMOVE_CHAINS (the top), each rebuffer cell driven by another or
# driving only another is taken out, as the route stage does with the
# placement's (flow/top_route.tcl). The route stage's own repair strings them
# too: top 48 kept 154 in chains, one of 17 on the builder's path from
# release_timer[12] to candidate_key[37], 1.96 ns at the slow corner, and
# after three ECO rounds, whose repair only resized cells there, flat timing
# read -0.069 ns on it. They go before the incremental route starts, since
# the global router crashed in removeNet when they went once it had routed
# (a trial of the route stage after top 48). Their loads are then joined to their
# nets again inside the incremental route, so that the merged nets are
# routed globally anew; the repair below mends hold on the paths they leave.
set chain_loads {}
set chain {}
if {[info exists ::env(ECO_REMOVE_CHAINS)] && $::env(ECO_REMOVE_CHAINS)} {
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
      if {[$iterm getInst] ne $inst} {
        lappend neighbours [[$iterm getInst] getName]
      }
    }
    if {[llength [lsearch -all -glob $neighbours rebuffer*]]} {
      lappend chain [$inst getName]
    }
  }
  foreach name $chain {
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chain_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
}
puts "ECO: [llength $chain] rebuffer cells in chains taken out, [llength $chain_loads] loads"

remove_fillers
global_route -start_incremental
foreach load $chain_loads {
  lassign $load inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Output ports driven by anything but a buffer
# Scan stitching joins a chain's last flop to its scan_out port after the
# ports were buffered, and a tie cell drives the lane's unused read-data bits.
# A buffer beside the port drives the port's net, and the old driver and
# its other loads move to a new net. The port's net keeps its name: moved to
# a new net, the port left its name on the driver's net, and the written
# netlist joined the two through the port (lane 22: a loop through
# scan_out[0] and two drivers on it).
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set source [driver $net]
  if {$source eq "" || ![[$source getInst] isCore]} {
    continue
  }
  set master [[$source getInst] getMaster]
  if {![string match "*buf*" [$master getName]]} {
    set buffer_name [fresh_name port_buffer]
    set driver_net [odb::dbNet_create $block "${buffer_name}_net"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $driver_net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 4 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: [$bterm getName] driven by [[$source getInst] getName] ([$master getName]) gets $buffer_name"
    incr port_buffer_count
  }
}
global_connect

# Clock drivers whose register pins see too much slew
# The typical corner's slew is read at each register clock pin. A driver with
# register sinks over the target is cloned, and the clone takes the sinks on
# the far side of the net's longer extent; the clone stands at the centre of
# its sinks, the driver at the centre of those it keeps. Lane 19 left the
# driver where it was, and its remaining sinks at the end of the same long
# wire read 0.166 ns after the second route against the limit of 0.150 ns;
# the target is 0.125 ns, since each route draws the wires anew.
set clock_slew_target [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.125}]
set clone_count 0
proc clone_driver {net} {
  set source [driver $net]
  set inst [$source getInst]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] < 2} {
    return 0
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sinks [lsort -real -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $sinks]
  # The far half is the one away from the driver.
  lassign [$source getAvgXY] found driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set middle [lindex [[lindex $high 0] getAvgXY] $axis]
  set far [expr {$driver_at < $middle ? $high : $low}]
  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {round($x / [llength $far])}]
  set y [expr {round($y / [llength $far])}]
  set name [fresh_name clock_clone]
  incr ::clone_count
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $::block "${name}_net"]
  $clone_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm [[$source getMTerm] getName]] connect $clone_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  # The driver moves to the centre of the sinks it keeps, so that neither
  # half is left at the end of a long wire.
  set near [lmap iterm $sinks {expr {[lsearch -exact $far $iterm] < 0 ? $iterm : [continue]}}]
  set near_x 0.0
  set near_y 0.0
  foreach iterm $near {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set near_x [expr {$near_x + $pin_x}]
    set near_y [expr {$near_y + $pin_y}]
  }
  $inst setLocation [expr {round($near_x / [llength $near])}] [expr {round($near_y / [llength $near])}]
  $inst setPlacementStatus PLACED
  puts [format "ECO: clock net %s, %d sinks, %s cloned as %s for %d at (%.1f, %.1f)" [$net getName] \
    [llength $sinks] [[$inst getMaster] getName] $name [llength $far] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  return 1
}
set slow_clock_nets {}
set typ_scene [sta::find_scenes typ]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set source [driver $net]
  if {$source eq "" || ![string match "*buf*" [[[$source getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $typ_scene max 0 4])}]
    }
  }
  if {$worst > $clock_slew_target} {
    lappend slow_clock_nets $net
    puts [format "ECO: clock net %s reaches its registers with %.3f ns at the typical corner" [$net getName] $worst]
  }
}
foreach net $slow_clock_nets {
  clone_driver $net
}
global_connect

# Port registers late on the clock tree
# ECO_PORT_SKEW (the top's third round) is the spread allowed between the
# mean clock arrival of the registers on port paths and the latest of them,
# at the slow corner; sign-off allows 0.5 ns with macros. Top 33's second
# round left u_reg_port.wdata_q[10] 0.509 ns after the mean, behind an
# sg13g2_buf_8 of the register tree that drove 0.339 pF with 0.279 ns of
# slew. On each late register's clock path every buffer under size 16 takes
# size 16. Only those over 0.15 ns of slew did before, which on the 6.4 mm2
# outline resized two and left five register port flops 0.536 ns after
# sign-off's mean.
set port_skew_count 0
if {[info exists ::env(ECO_PORT_SKEW)]} {
  set port_skew_target $::env(ECO_PORT_SKEW)
  set slow_scene [sta::find_scenes slow]
  # Register clock pins by instance. The lanes and the SRAMs count too: the
  # lanes' pins, about 1.3 ns at the slow corner, take the mean 0.17 ns
  # earlier on top 33, as sign-off's mean of 3.771 ns shows.
  set register_clock {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock [get_full_name [$pin instance]] $pin
  }
  # Registers that a path from an input port ends at, or a path to an output
  # port starts from
  set port_registers {}
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[$path_end pin] instance]]
    if {[dict exists $register_clock $name] && [lsearch -exact $port_registers $name] < 0} {
      lappend port_registers $name
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[lindex [[$path_end path] pins] 0] instance]]
    if {[dict exists $register_clock $name] && [lsearch -exact $port_registers $name] < 0} {
      lappend port_registers $name
    }
  }
  set arrivals {}
  foreach name $port_registers {
    set clock_pin [dict get $register_clock $name]
    set arrival [rise_arrival $clock_pin]
    if {$arrival ne ""} {
      lappend arrivals [list $clock_pin $arrival]
    }
  }
  if {![llength $arrivals]} {
    error "ECO_PORT_SKEW: no register on a port path has a clock arrival"
  }
  set mean_arrival [mean [lmap item $arrivals {lindex $item 1}]]
  puts [format "ECO: %d port registers, mean clock arrival %.3f ns" [llength $arrivals] $mean_arrival]
  set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
  set resized {}
  foreach item $arrivals {
    lassign $item clock_pin arrival
    if {$arrival <= $mean_arrival + $port_skew_target} {
      continue
    }
    puts [format "ECO: port register %s at %.3f ns, %.3f after the mean" \
      [get_full_name [$clock_pin instance]] $arrival [expr {$arrival - $mean_arrival}]]
    set iterm [sta::sta_to_db_pin $clock_pin]
    while {1} {
      set source [driver [$iterm getNet]]
      if {$source eq ""} {
        break
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      set vertex [lindex [[sta_pin $source] vertices] 0]
      set slew [$vertex slew_scenes_string rise $slow_scene max 0 4]
      if {$master ne "sg13g2_buf_16" && [lsearch -exact $resized $inst] < 0} {
        $inst swapMaster $buffer_16
        lappend resized $inst
        puts [format "ECO: clock buffer %s (%s, %.3f ns of slew) takes size 16" [$inst getName] $master $slew]
      }
      set iterm [$inst findITerm A]
    }
  }
  set port_skew_count [llength $resized]
  puts "ECO: $port_skew_count clock buffers resized for port skew"
}

# Net repair of the routed wires
# ECO_NET_REPAIR=1 (the top, see mk/zsd_signoff_eco.mk) turns on the edits
# below that were made for the long nets to the lanes' inputs: diodes taken
# back from buffers of their own, resizing of weak buffers over their limits,
# a buffer beside other far drivers, diodes kept with their lane pins, and
# fanout groups. Without it the stage does what it did for lane 20.
set net_repair [expr {[info exists ::env(ECO_NET_REPAIR)] && $::env(ECO_NET_REPAIR)}]

# Antenna diodes on a buffer of their own
# An earlier round could give a diode that stood over its slew limit a
# buffer of its own, away from the pin it protects. Such a diode goes back to
# the buffer's input net and the buffer is removed.
set rejoined_count 0
foreach inst [$block getInsts] {
  if {!$net_repair || [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set source [driver $net]
  if {$source eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
      || ![string match electrical_buffer* [[$source getInst] getName]]} {
    continue
  }
  set buffer [$source getInst]
  set input_net [[$buffer findITerm A] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  [$inst findITerm A] connect $input_net
  puts "ECO: [$inst getName] back on [$input_net getName]"
  incr rejoined_count
}
puts "ECO: $rejoined_count antenna diodes back beside their pins"

# Repair
# A level's ECO may widen the margins (see mk/zsd_signoff_eco.mk).
set setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set capacitance_margin 0.85
if {[info exists ::env(ECO_CAPACITANCE_MARGIN)]} {
  set capacitance_margin $::env(ECO_CAPACITANCE_MARGIN)
}
set hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
# A level may leave repair_design out. With the sign-off's parasitics loaded it
# sees no wire on the nets it makes, and on top 30 its wire buffers on long
# nets to the lanes' inputs drove up to 0.8 pF once routed, against 0.3 pF;
# the scan below judges the routed wires themselves.
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 15 -cap_margin 15 -verbose
}

# Pins that repair_design leaves over their limits
# With the sign-off's parasitics loaded, repair_design gives a net it has
# changed no wire at all (EST-0027), so it left lane 16, lane 15 through the
# first version of this stage, with long routed nets over their limits: a
# nand4 driving 0.2 pF, a multiplexer 0.303 pF against 0.3 pF, and the BIST
# address to two macros over their slew limits. Lane 17 then had a register
# output at 0.320 pF after the second route, which had read 0.272 pF before
# it. So the cells' limits are taken 15% tighter for this scan: the kit's
# cells have 2.507 ns at the slow corner and 0.3 pF for each unit of drive
# (0.3 pF for _1, 1.2 pF for _4); the macros' own tighter limits stand.
# A level may take the cells' capacitance limits tighter still with
# ECO_CAPACITANCE_MARGIN (0.85 by default). On the top's long channel nets a
# round's new route can add a quarter: a buf_1 driving 0.8 mm to a wire buffer
# of top 47 read 0.218 pF of wire in its third round's parasitics, within 15%
# of its limit, and 0.270 pF once that round had rerouted the net after moving
# its load by 1.9 um, so that the sign-off read 310.2 fF against 300 fF.
# Where a driver is over, a strong buffer beside it takes its loads more than
# 100 um away, or all its loads if none is that far, so that the buffer
# drives the long wire. Lane 18 stood that buffer at the far loads' centre,
# and a nand4 driving a single far load was left at 3.58 ns of slew.
# Where only loads are over, each gets a buffer beside it. Every net is
# judged before any buffer goes in, since a buffer moves the loads it takes
# to a net of its own.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name limit value]} {
      continue
    }
    # The design limit stands in for every cell's own, so a capacitance is
    # kept only over 85% of its cell's: 0.3 pF for each unit of drive.
    # A macro's pins keep their own limits.
    set pin [get_pins -quiet $name]
    if {$section eq "capacitance" && $pin ne ""} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set drive 1
      regexp {^sg13g2_.*_([0-9]+)$} $master -> drive
      if {[string match sg13g2_* $master] && $value <= $::capacitance_margin * 0.3 * $drive} {
        continue
      }
    }
    lappend names $name
  }

  # A macro's pins are held to ECO_MACRO_MARGIN (0.9) of their own limits,
  # since a net that this stage changes reads a little under the sign-off's
  # parasitics: lane 23's third round left u_directory's A_REN at 0.5954 ns
  # against its 0.5952, where it had read under the limit here. At each
  # corner, a macro's limits are the smallest max_transition and
  # max_capacitance of its Liberty file, and every pin is judged by them.
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::macro_limits $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta_pin $iterm]
      set name [get_full_name $pin]
      foreach corner $::corners {
        lassign [dict get $::macro_limits $master $corner] slew_limit capacitance_limit
        set slew [pin_slew $pin $corner]
        if {$slew > $::macro_margin * $slew_limit} {
          puts [format "ECO: %s slew %.4f ns at the %s corner, over %.0f%% of %s's %.4f ns" $name \
            $slew $corner [expr {100.0 * $::macro_margin}] $master $slew_limit]
          lappend names $name
          break
        }
        if {[$iterm isOutputSignal]} {
          set load [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene $corner] max] * 1e12}]
          if {$load > $::macro_margin * $capacitance_limit} {
            puts [format "ECO: %s load %.4f pF at the %s corner, over %.0f%% of %s's %.4f pF" \
              $name $load $corner [expr {100.0 * $::macro_margin}] $master $capacitance_limit]
            lappend names $name
            break
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}
# The larger of a pin's rising and falling slews at one corner
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 5 $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]]
  if {[llength $values] != 4} {
    error "no slews of [get_full_name $pin] at the $corner corner in: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}
set macro_margin [expr {[info exists ::env(ECO_MACRO_MARGIN)] ? $::env(ECO_MACRO_MARGIN) : 0.9}]
set macro_limits [dict create]
foreach macro $sram_macros {
  foreach corner $corners {
    set channel [open [sram_lib $macro $corner]]
    set text [read $channel]
    close $channel
    set slews [lmap {-> value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} $text] {set value}]
    set loads [lmap {-> value} [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.]+)"?\s*;} $text] {set value}]
    if {![llength $slews] || ![llength $loads]} {
      error "[sram_lib $macro $corner] gives no max_transition or no max_capacitance"
    }
    set limits [list [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::min {*}$loads]]
    puts "ECO: $macro's pins held to $macro_margin of $limits (ns, pF) at the $corner corner"
    dict set macro_limits $macro $corner $limits
  }
}
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
set_max_capacitance [expr {$capacitance_margin * 0.3}] [current_design]
set_max_transition [expr {0.85 * 2.507}] [current_design]
set violators [electrical_violators]
# Slow edges on paths near their setup margin
# With ECO_PATH_SLEW (the top), a cell output whose slew is over that figure
# while its setup slack is under ECO_PATH_SLACK (0.5 ns by default) counts as
# over its limit too, so a buffer beside it takes its far loads as above.
# repair_timing cannot buffer with the sign-off's parasitics loaded (RSZ-0075)
# and the builder's slowest cells have no larger size. Top 49's final
# database, timed on its sign-off parasitics with the kit's Liberty, had
# o21ai_1 cells at 1.0 to 1.74 ns of slew on the builder's candidate_key
# paths, where flat timing read -0.085 ns, and a nand3_1 driving 135 fF at
# 1.83 ns of slew took 1.48 ns on the path that candidate_key[63] launches,
# which left it too little onward slack for a clock buffer of useful skew.
set path_slew_count 0
if {[info exists ::env(ECO_PATH_SLEW)] && $::env(ECO_PATH_SLEW) ne ""} {
  set path_slack 0.5
  if {[info exists ::env(ECO_PATH_SLACK)]} {
    set path_slack $::env(ECO_PATH_SLACK)
  }
  set_max_transition $::env(ECO_PATH_SLEW) [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name limit value]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"
        || ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]
        || [lsearch -exact $violators $name] >= 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack >= $path_slack} {
      continue
    }
    lappend violators $name
    incr path_slew_count
    puts [format "ECO: %s slew %.3f ns, setup slack %.3f ns" $name $value $slack]
  }
}
puts "ECO: $path_slew_count outputs over ECO_PATH_SLEW near their setup margin"
# Limits above every cell's give the cells' own back.
set_max_capacitance 10.0 [current_design]
set_max_transition 10.0 [current_design]
set plan {}
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO: $name over its limit is no cell pin, left"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $plan [$net getName]]} {
    continue
  }
  set source [driver $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$source ne "" && [lsearch -exact $violators [get_full_name [sta_pin $source]]] >= 0} {
    lassign [location $source] source_x source_y
    set far {}
    foreach iterm $loads {
      lassign [location $iterm] load_x load_y
      if {abs($load_x - $source_x) + abs($load_y - $source_y) > 100.0} {
        lappend far [get_full_name [sta_pin $iterm]]
      }
    }
    if {[llength $far]} {
      dict set plan [$net getName] [list driver $far [location $source]]
    } else {
      dict set plan [$net getName] [list driver [lmap iterm $loads {get_full_name [sta_pin $iterm]}] [location $source]]
    }
  } elseif {$net_repair && $source ne "" && [regexp {^sg13g2_buf_([0-9]+)$} [[[$source getInst] getMaster] getName] -> drive]
            && $drive < 16} {
    # A buffer whose far loads are over takes the strongest size. Top 31's
    # second round put a buffer beside each far load instead, and the weak
    # driver then gave those buffers' inputs 4.2 ns.
    dict set plan [$net getName] [list resize {} [[$source getInst] getName]]
  } elseif {$net_repair && $source ne ""} {
    lassign [location $source] source_x source_y
    set far {}
    foreach iterm $loads {
      lassign [location $iterm] load_x load_y
      if {abs($load_x - $source_x) + abs($load_y - $source_y) > 100.0} {
        lappend far [get_full_name [sta_pin $iterm]]
      }
    }
    if {![llength $far]} {
      set far [lmap iterm $loads {get_full_name [sta_pin $iterm]}]
    }
    dict set plan [$net getName] [list driver $far [location $source]]
  } else {
    # On a port's net, a load over its limit takes every load within 20 um
    # of it onto its buffer, so that a lane pin and the antenna diode beside
    # it stay on one net. Top 31's first round buffered such diodes alone,
    # which left the lane pins unprotected.
    set over {}
    set taken {}
    foreach iterm $loads {
      set name [get_full_name [sta_pin $iterm]]
      if {[lsearch -exact $violators $name] < 0 || [lsearch -exact $taken $name] >= 0} {
        continue
      }
      lassign [location $iterm] load_x load_y
      set group {}
      foreach other $loads {
        lassign [location $other] other_x other_y
        set other_name [get_full_name [sta_pin $other]]
        if {($net_repair || $other_name eq $name) && [lsearch -exact $taken $other_name] < 0
            && abs($other_x - $load_x) + abs($other_y - $load_y) <= 20.0} {
          lappend group $other_name
          lappend taken $other_name
        }
      }
      lappend over [list $group [location $iterm]]
    }
    dict set plan [$net getName] [list loads $over {}]
  }
}
set electrical_buffer_count 0
dict for {net_name entry} $plan {
  lassign $entry kind pins at
  if {$kind eq "resize"} {
    set inst [$block findInst $at]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "ECO: $net_name over its limit at its loads, $at takes sg13g2_buf_16"
    incr electrical_buffer_count
  } elseif {$kind eq "driver"} {
    insert_buffer -net $net_name -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_8 -location $at \
      -buffer_name electrical_buffer -net_name electrical_buffer_net
    puts [format "ECO: %s over its limit at its driver, a buffer at (%.1f, %.1f) for %d loads" \
      $net_name {*}$at [llength $pins]]
    incr electrical_buffer_count
  } else {
    foreach load $pins {
      lassign $load load_names load_at
      insert_buffer -net $net_name -load_pins [get_pins $load_names] -buffer_cell sg13g2_buf_4 \
        -location $load_at -buffer_name electrical_buffer -net_name electrical_buffer_net
      puts "ECO: [join $load_names {, }] over its slew limit or beside such a pin, buffered there"
      incr electrical_buffer_count
    }
  }
}
puts "ECO: [llength $violators] pins near their limits or over, $electrical_buffer_count buffers"

# Fanout
# Sign-off holds each driver to 8 loads, antenna diodes aside, and top 31's
# second round left three with 12 to 17 on nets to the lanes' pins. The
# loads of such a net, in order along the strip, go in groups of up to 7
# onto buffers at their centres, each with the diodes within 20 um of its
# loads.
set fanout_buffer_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [driver $net] eq ""} {
    continue
  }
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [list $x $y $iterm]
    } else {
      lappend loads [list $x $y $iterm]
    }
  }
  if {!$net_repair || [llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + 6) / 7}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set net_name [$net getName]
  set taken {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set names {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load x y iterm
      lappend names [get_full_name [sta_pin $iterm]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      foreach diode $diodes {
        lassign $diode diode_x diode_y diode_iterm
        set diode_name [get_full_name [sta_pin $diode_iterm]]
        if {abs($diode_x - $x) + abs($diode_y - $y) <= 20 * $dbu && [lsearch -exact $taken $diode_name] < 0} {
          lappend names $diode_name
          lappend taken $diode_name
        }
      }
    }
    set at [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    insert_buffer -net $net_name -load_pins [get_pins $names] -buffer_cell sg13g2_buf_8 -location $at \
      -buffer_name fanout_buffer -net_name fanout_buffer_net
    incr fanout_buffer_count
  }
  puts "ECO: $net_name has [llength $loads] loads, $groups buffers take them"
}
puts "ECO: $fanout_buffer_count buffers for fanout"
# Useful skew at setup misses
# With ECO_USEFUL_SKEW (both levels), a register short of the setup margin takes
# up to four buffers of its own on its clock pin in each round, while it is
# clocked no more than 0.6 ns after the register that launches into it and
# the paths it launches and its hold can spare the delay. Lane 23's free
# branch reached the decoder registers 0.22 ns after the gated branch of the
# resolver's registers, flat timing read next_next_start[33] at -0.134 ns, and
# repair_timing could not buffer the path with the sign-off's parasitics
# loaded. Three buffers, with no more than 0.15 ns past the launch, took lane
# 24's next_next_start[33] from -0.103 to -0.005 ns in a fourth round
# (sign-off), which left 3.3 ns on the paths it launches and 0.76 ns of hold.
set skew_count 0
if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)} {
  # A path end is freed by the next path search, so each is read at once.
  proc launch_clock_pin {pin} {
    set launch ""
    foreach path_pin [[[lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0] path] pins] {
      if {[get_property $path_pin is_register_clock]} {
        set launch $path_pin
      }
    }
    return $launch
  }
  proc onward_slack {cell} {
    set path_end [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1] 0]
    return [expr {$path_end eq "" ? 1.0 : [get_property $path_end slack]}]
  }
  set endpoints [lmap path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack] {get_full_name [$path_end pin]}]
  foreach name $endpoints {
    # An output port among the worst ends has no register to delay.
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set capture [get_cells -of_objects $pin]
    if {![string match "sg13g2_*df*" [get_property $capture ref_name]]} {
      continue
    }
    set capture_clock [get_pins -of_objects $capture -filter is_clock]
    for {set stage 1} {$stage <= 4} {incr stage} {
      set launch_clock [launch_clock_pin $pin]
      if {$launch_clock eq "" || [llength $capture_clock] != 1} {
        break
      }
      set lead [expr {[rise_arrival $launch_clock] - [rise_arrival $capture_clock]}]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      set onward [onward_slack $capture]
      if {$setup >= $setup_margin || $lead < -0.6 || $hold < 0.3 || $onward < $setup_margin + 0.3} {
        break
      }
      set db_pin [sta::sta_to_db_pin $capture_clock]
      lassign [$db_pin getAvgXY] found x y
      insert_buffer -net [[$db_pin getNet] getName] -load_pins [list $capture_clock] -buffer_cell sg13g2_buf_2 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skew_delay -net_name skew_delay_net
      incr skew_count
      puts [format "ECO: %s setup %.3f ns, launch clock %.3f ns later, hold %.3f ns, onward %.3f ns: clock buffer %d" \
        $name $setup $lead $hold $onward $stage]
    }
  }
}
puts "ECO: $skew_count clock buffers for useful skew"
# Pin swaps
# With ECO_PIN_SWAP=0 (the top) the repair swaps no pins. A swapped pin moves
# a net's load to a node of another net's parasitics, and its new wire has no
# SPEF in the round. Top 41's three rounds claimed -0.565 to +0.091, -0.162
# to +0.149 and -0.145 to +0.125 ns at u_event_builder.candidate_key[31], with
# 15, 14 and 18 swaps against 3, 5 and 2 resized cells, and the next reading
# was -0.162, -0.145 and (flat timing of the final database) -0.095 ns.
set repair_options {}
if {[info exists ::env(ECO_PIN_SWAP)] && !$::env(ECO_PIN_SWAP)} {
  lappend repair_options -skip_pin_swap
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$repair_options
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold left by the repair
# repair_timing -hold can leave endpoints it will not take (RSZ-0064). Each
# pin still under zero gets a delay cell of its own just ahead of it, when
# its setup slack can carry one, for up to three rounds.
# A lane input fed straight from a top port is on a dont_touch net (see
# flow/place.tcl): insert_buffer refuses it (RSZ-3017), and the only rows near
# it, between the lane and the die's north edge, are blocked to cells. Such a
# pin is left to the clock tree's lane lead (flow/top_cts.tcl) and reported.
set hold_cell_count 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
      -sort_by_slack] {
    set pin [$path_end pin]
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup < 0.6} {
      puts [format "ECO: hold at %s left, its setup slack is %.3f ns" $name $setup]
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      puts "ECO: hold at $name left, it is not a cell's pin"
      continue
    }
    lassign [$db_pin getAvgXY] found x y
    set net [[$db_pin getNet] getName]
    if {[[$db_pin getNet] isDoNotTouch]} {
      puts "ECO: hold at $name left, its net is dont_touch"
      continue
    }
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell $hold_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr hold_cell_count
  }
  puts "ECO: hold round $round, [llength $pins] pins under zero"
}
puts "ECO: $hold_cell_count delay cells for hold"
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose
puts "ECO: $port_buffer_count port buffers, $clone_count clock drivers cloned, $antenna_nets antenna violations before"
if {[catch {global_route -end_incremental -congestion_report_file ${report}_congestion.rpt} message]} {
  write_db ${report}_failed.odb
  error "global route of the ECO left overflow: $message"
}
repair_antennas sg13g2_antennanp -iterations 5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Every signal wire is routed again on the global routes (see flow/eco.tcl).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc ${report}_drc.rpt -verbose 1
# Each route's result is kept, since a later route can spend a long time in
# one of the router's guide-tile iterations: top 27 over 50 minutes and tops
# 28 and 29 over 20, when they were stopped, and top 30's second round 12.
write_db ${report}_route_0.odb

# Antennas on the detailed routes
# Top 26 kept 2 nets over the ratio after the second of two rounds.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file ${report}_antennas_$round.rpt]
  puts "ECO: $antenna_nets antenna violations after detailed route $round"
  if {$antenna_nets == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc ${report}_drc.rpt -verbose 1
  write_db ${report}_route_$round.odb
}
report_design_area
write_db $::env(ECO_OUT)
