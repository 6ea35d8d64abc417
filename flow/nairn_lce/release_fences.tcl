# The write-queue fences have done their work in global placement. They are
# dropped before legalization because improve_placement and
# optimize_mirroring stop on them (DPL-0400, a range error), and the queues
# then move only by their legalization distance.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
  }
}
