# Timing model of the loaded level, with the load of every input and its supply pins

proc write_block_model {model} {
  set block [ord::get_db_block]
  set design [$block getName]

  # The model includes the clock's source latency, which the top gives itself.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name [file rootname [file tail $model]] -cell_name $design $model
  set channel [open $model]
  set text [read $channel]
  close $channel
  if {![regexp {capacitive_load_unit \(1,pF\);} $text]} {
    error "$model does not count capacitance in pF"
  }

  # The model's area statement lacks its semicolon, which stricter Liberty readers refuse.
  set text [regsub -line {^(\s*area : [0-9.]+) *$} $text {\1;}]

  # Load of each input: the pins it drives and its wire, from the session's parasitics
  # An input that drives nothing inside carries the capacitance of its own pin
  # shapes at the layer's figures in the database, because a zero would read as a
  # missing value.
  set loads [dict create]
  set supplies [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [$bterm getSigType]
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [sta::find_net [[$bterm getNet] getName]]
    if {$net eq "NULL" || $net eq ""} {
      error "input $name has no net in the timing graph"
    }
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
    if {$load <= 0.0} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set width [expr {double([$box getDX]) / [$block getDbUnitsPerMicron]}]
          set height [expr {double([$box getDY]) / [$block getDbUnitsPerMicron]}]
          set load [expr {$load + $width * $height * [$layer getCapacitance] \
            + 2.0 * ($width + $height) * [$layer getEdgeCapacitance]}]
        }
      }
    }
    dict set loads $name $load
  }

  # Input capacitance, without the zero that the model gives each bus as a whole
  set lines {}
  set pin ""
  set in_bus 0
  foreach line [split $text \n] {
    if {[regexp {^\s*bus\("[^"]+"\)} $line]} {
      set in_bus 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set in_bus 0
    } elseif {[regexp {^(\s*)capacitance : [-0-9.eE+]+;$} $line -> indent]} {
      if {$in_bus} {
        continue
      }
      if {[dict exists $loads $pin]} {
        set line [format "%scapacitance : %.6f;" $indent [dict get $loads $pin]]
      }
    }
    lappend lines $line
  }
  set text [join $lines \n]

  # Supply pins as pg_pin groups, as the kit's memories give theirs
  if {![regexp {nom_voltage\s*: ([0-9.]+);} $text -> voltage]} {
    error "$model gives no nominal voltage"
  }
  set voltage_map ""
  set converted 0
  dict for {name type} $supplies {
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\[^{}\]*\\}"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
    if {[regsub $pattern $text $replacement text]} {
      append voltage_map "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
      incr converted
    }
  }
  regsub {(\n\s*nom_voltage\s*: [0-9.]+;\n)} $text "\\1$voltage_map" text

  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel

  # Every input pin of the written model carries a load.
  set unloaded {}
  set count 0
  set smallest ""
  set kind ""
  set direction ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)} $line -> kind pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value] && $kind eq "pin"
        && $direction eq "input"} {
      incr count
      if {$value <= 0.0} {
        lappend unloaded $pin
      } elseif {$smallest eq "" || $value < [lindex $smallest 1]} {
        set smallest [list $pin $value]
      }
    }
  }
  if {[llength $unloaded]} {
    error "$model gives [llength $unloaded] inputs no capacitance: [lrange $unloaded 0 9]"
  }
  if {$count != [dict size $loads]} {
    error "$model has $count input pins with a capacitance, and $design [dict size $loads] inputs"
  }
  puts "Model $model: $count inputs, the smallest load [lindex $smallest 1] pF at [lindex $smallest 0],\
    $converted supply pins as pg_pin"
}
