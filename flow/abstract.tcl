# Abstract and timing view of the placed lane, one corner a session
source flow/load.tcl
source flow/timing_model.tcl
load_database 4_place.odb
estimate_parasitics -placement

write_block_model $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
