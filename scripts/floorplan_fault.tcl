# Writes a copy of a placed slice with two planted floorplan faults: the
# coefficient macro mirrored and one pin moved to the north edge. The
# floorplan check must fail on both.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_256x16_* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set bterm [$block findBTerm smp_valid]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr { [$box xMax] - [$box xMin] }]
  set height [expr { [$box yMax] - [$box yMin] }]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [$box xMin] [expr { [$die yMax] - $height }] \
    [expr { [$box xMin] + $width }] [$die yMax]
}

write_db $::env(ODB_OUT)
