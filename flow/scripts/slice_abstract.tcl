# The top's database is read again from its DEF with the recovered slice's
# LEF. A master's obstructions cannot be replaced in place: dbBox_destroy
# leaves them, and the master then held both the old and the new set.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# read_def takes the core from the rows, which cover only the top's strip
set released [odb::dbDatabase_create]
odb::read_db $released $::env(RELEASED_ODB)
[ord::get_db_block] setCoreArea [[[$released getChip] getBlock] getCoreArea]

set master [[ord::get_db] findMaster aclr_slice]
set boxes [lmap box [$master getObstructions] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
utl::info FLW 984 "aclr_slice obstructions from [lindex $::env(ADDITIONAL_LEFS) end]: $boxes"
write_db $::env(RESULTS_DIR)/6_final.odb
