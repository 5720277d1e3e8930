# STEER FENCES
# The fences hold the steer units in global placement only. On a fenced block
# optimize_mirroring stops in a range check (vector::_M_range_check), and
# repair and tree buffers, which join no group, could not stand inside the
# fences. They go once every steer cell has its place.
foreach group [$block getGroups] {
  if {[string match steer_* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
