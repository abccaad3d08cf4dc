# ORFS sources hooks inside a procedure, so the values that the procedure
# below shares are made global.
global block dbu core_left core_bottom site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Places a cell on the row at the given height, legal and fixed.
proc fix_cell { inst x y } {
  global block dbu core_left core_bottom site_width row_height
  set x [expr { $core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width }]
  set y [expr { $core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height }]
  foreach row [$block getRows] {
    if { abs([[$row getBBox] yMin] / double($dbu) - $y) < 0.001 } {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# The gates that stop each slice's clock sit beside the clock port, each with
# the register that drives its enable, so that the enable path is a short
# one. The register resets to 1 and reaches the gate through an inverter,
# which is traced back.
set gates {}
foreach inst [$block getInsts] {
  if { [string match u_clock_control/* [$inst getName]]
       && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]
set y [expr { $core_bottom + 20 * $row_height }]
foreach gate $gates {
  fix_cell $gate [expr { $core_left + 4.8 }] $y
  set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
  while { $enable ne "NULL" && [[$enable getInst] findITerm A] ne "NULL"
          && [llength [[[$enable getInst] getMaster] getMTerms]] == 4 } {
    set enable [[[[$enable getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $enable ne "NULL" && [[[$enable getInst] getMaster] isSequential] } {
    fix_cell [$enable getInst] [expr { $core_left + 14.4 }] $y
  }
  set y [expr { $y + 2 * $row_height }]
}

