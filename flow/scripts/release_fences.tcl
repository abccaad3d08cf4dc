# fences off
# The strip's fences order the units during global placement only. Repair
# buffers join no fence, so the fences are removed before they are added and
# the cells are legalised where global placement left them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
