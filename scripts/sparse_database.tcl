# planted fault: every fifth standard cell removed

read_db $::env(ODB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [incr count] % 5 == 0 } {
    # the slice's clock tree cells are dont_touch, which would stop the destroy
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(ODB_OUT)
