# supply taps
# The supply enters at five points a rail on TopMetal2: three on the
# outermost north strap (at 1/6, 1/2 and 5/6 of the width) and two on the
# outermost south strap (at 1/4 and 3/4). Each is a 10 um pin on the strap,
# and these pins are the only feed points of the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set layer [[$block getTech] findLayer TopMetal2]
set half_pin [expr { 5 * $dbu }]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire getTechLayer] eq $layer && [$wire getDX] > [$wire getDY] } {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach {strap fractions} [list [lindex $straps end] {{1 6} {1 2} {5 6}} [lindex $straps 0] {{1 4} {3 4}}] {
    foreach fraction $fractions {
      lassign $fraction numerator denominator
      set x [expr { round($width * $numerator / double($denominator)) }]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr { $x - $half_pin }] [lindex $strap 0] \
        [expr { $x + $half_pin }] [lindex $strap 1]
      $pin setPlacementStatus FIRM
      puts [format "%s tap at (%.1f, %.1f) um" $net_name [expr { $x / double($dbu) }] \
        [expr { ([lindex $strap 0] + [lindex $strap 1]) / 2.0 / $dbu }]]
    }
  }
}
