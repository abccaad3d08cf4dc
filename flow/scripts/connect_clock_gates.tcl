# inferred gates to test_mode
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set enable [$inst findITerm SCE]
  if { [$enable getNet] eq "NULL" } {
    $enable connect $test_mode
    incr count
  }
}
puts "Connected the test enable of $count inferred clock gates to test_mode"
