# Netlist and constraints of a routed level, one mode a session

source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set build $::env(BUILD)
set mode $::env(SIGNOFF_MODE)
set database $build/6_route.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
set out $::env(HANDOFF)
file mkdir $out
set_thread_count $threads

read_liberty $cell_lib(typ)
foreach macro $sram_macros {
  read_liberty [sram_lib $macro typ]
}
foreach block $hard_blocks {
  read_liberty $::env(BLOCK_VIEWS)/${block}_typ.lib
}
read_db $database

# Parasitics for the port budgets, which count from the registers' mean clock arrival
set spef $build/final/${design}_typ.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  puts "WARNING: no $spef, so the parasitics are estimated from the placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Constraints as read, with every reference resolved
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $out/${design}_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Netlist
# Filler, well-tap and end cells have no function and leave the netlist.
# Antenna diodes stay, since they join nets.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
puts "Netlist $out/$design.v without [llength $physical] kinds of physical cells: $physical"
