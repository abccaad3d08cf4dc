# Writes a copy of a placed level with two planted floorplan faults, which
# the floorplan check must both catch. In the slice the coefficient macro is
# mirrored and one pin moved to the north edge. At the top slice 1 moves
# 20 um west, which widens the channel east of it to about 50 um, and
# trigger moves to the east edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc move_pin { name side } {
  global block die
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set left [expr { $side eq "east" ? [$die xMax] - $width : [$box xMin] }]
    set bottom [expr { $side eq "north" ? [$die yMax] - $height : [$box yMin] }]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $left $bottom [expr { $left + $width }] [expr { $bottom + $height }]
  }
}

if { $::env(LEVEL) eq "aclr_slice" } {
  foreach inst [$block getInsts] {
    if { [string match RM_IHPSG13_1P_256x16_* [[$inst getMaster] getName]] } {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setPlacementStatus FIRM
    }
  }
  move_pin smp_valid north
} else {
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "aclr_slice" } {
      lappend slices [list $inst [[$inst getBBox] xMin]]
    }
  }
  set slice [lindex [lsort -integer -index 1 $slices] 1 0]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr { $x - 20 * $dbu }] $y
  $slice setPlacementStatus FIRM
  move_pin trigger east
}

write_db $::env(ODB_OUT)
