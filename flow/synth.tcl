# Synthesis to the slow-corner standard cells
yosys -import

source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set out $::env(OUT)

# RTL, package first
# A study run gives its own copy of the package in PACKAGE.
set package rtl/zsd_pkg.sv
if {[info exists ::env(PACKAGE)] && $::env(PACKAGE) ne ""} {
  set package $::env(PACKAGE)
}
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file tail $file] ne "zsd_pkg.sv"} {
    lappend sources $file
  }
}

# Kit cells and every memory that the RTL names, as black boxes
# The front end checks the lane's wrappers even where the lane is a black box.
read_liberty -lib -overwrite $cell_lib(slow)
set named_macros {}
foreach file $sources {
  set channel [open $file]
  lappend named_macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]
  close $channel
}
foreach macro [lsort -unique $named_macros] {
  read_liberty -lib -overwrite [sram_lib $macro slow]
}
# Modules that stay whole come out of the front end as one module for each
# instance, named after the module and the instance.
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
if {$kept_modules ne {}} {
  lappend slang_args --best-effort-hierarchy
}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design
foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 $module$*
}

# Generic synthesis, flat
synth -flatten -top $design -run :fine
synth -top $design -run fine:
chformal -remove
opt -purge

# Clock gates for registers that share an enable
# Each set of at least four flops on one clock and one enable gets a gate of
# its own, the same cell as the gates that the RTL instantiates, with its
# test enable on scan_en. Smaller sets keep their hold multiplexers, which
# take less area than a gate. The RTL's gates are left as they are.
select -set rtl_gates t:sg13g2_slgcp_1
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
set inserted [tee -q -s result.string select -list t:sg13g2_slgcp_1 @rtl_gates %d]
set gate_count 0
yosys cd $design
foreach line [split $inserted \n] {
  if {[regexp "^$design/(.+)\$" [string trim $line] -> cell]} {
    yosys connect -port $cell SCE scan_en
    incr gate_count
  }
}
yosys cd ..
log "Clock gates inserted in synthesis: $gate_count"
set file [open $out/clock_gates.txt w]
puts $file "clock gates inserted in synthesis: $gate_count"
close $file

# Flops keep the names of the registers they implement
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
splitnets
yosys rename -wire t:$*DFF*
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay at the clock period
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc.script -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $constraints -D [expr {round($clock_period * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Hardened blocks are linked by cell name alone, so their instances lose the
# parameters that the front end copied onto them.
foreach module $blackbox_modules {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    setparam -unset $name t:$module
  }
}

# Reports and netlist
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib(slow) \
  {*}[concat {*}[lmap macro $sram_macros {list -liberty [sram_lib $macro slow]}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Every clock gate, the RTL's and the inserted ones, has its test enable on scan_en.
set channel [open $out/1_synth.v]
set netlist [read $channel]
close $channel
set gates [regexp -all {sg13g2_slgcp_1 } $netlist]
set tested [regexp -all {\.SCE\(scan_en\)} $netlist]
if {$gates != $tested} {
  error "$tested of $gates clock gates have their test enable on scan_en"
}
