# The lane's master in the top's database, swapped for the routed lane's LEF
# The top is floorplanned and placed with the placed lane's abstract, whose
# obstructions cover each layer whole (6 boxes). The routed lane's LEF leaves
# notches at its pins and a narrower margin on its west edge (750 boxes), and
# the sign-off's macros check compares the master in the final database with
# that LEF. Floorplanned with the routed LEF, the top's power grid stopped on
# a Metal1 channel under lane 0 (PDN-0179), so the swap comes after placement,
# at the clock tree: the routed LEF is read as a library of its own, each lane
# instance takes its master, which has the same size and pins, and the placed
# master is deleted, so that the master named zsd_lane is the routed one.

proc swap_lane_master {name lef scratch} {
  set db [ord::get_db]
  set old [$db findMaster $name]
  if {$old eq "NULL"} {
    error "the database has no master $name"
  }
  # read_lef names the library after the file, which must differ from the
  # placed master's.
  set copy [file join $scratch ${name}_routed.lef]
  file copy -force $lef $copy
  read_lef -library $copy
  set library [$db findLib ${name}_routed]
  if {$library eq "NULL"} {
    error "$copy gave no library ${name}_routed"
  }
  set new [$library findMaster $name]
  if {$new eq "NULL"} {
    error "$lef has no MACRO $name"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "$lef gives $name another size than the placed master's"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        error "[$inst getName] did not take the master of $lef"
      }
      incr swapped
    }
  }
  set before [llength [$old getObstructions]]
  odb::dbMaster_destroy $old
  set found [$db findMaster $name]
  if {$found ne $new} {
    error "the master named $name is not the one read from $lef"
  }
  puts "Master $name from $lef: $swapped instances, [llength [$new getObstructions]] obstructions in place of $before"
}
