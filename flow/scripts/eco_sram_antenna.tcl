source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

remove_fillers
set routed [routed_cells]
global_route -start_incremental

# a diode beside every SRAM input
# The macro's own wire on an input reaches 42% of the antenna limit, and the
# GDS check counts it, while the flow's check does not. A diode one to three
# rows from its pin is joined to it on Metal2, which protects the net on every
# layer whatever route the rest of it takes. A diode farther away was joined
# through Metal4 in a trial and left the Metal3 ratio at 254. So the
# keep-outs on the macros' pin sides go, and legalisation puts the diodes in
# their rows, which hold no other cell.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set macros [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
  [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    if { [$area xMin] <= [$outline xMin] && [$area yMin] <= [$outline yMin] &&
         [$area xMax] >= [$outline xMax] && [$area yMax] >= [$outline yMax] } {
      utl::info FLW 1033 "ECO: keep-out round [$macro getName] removed."
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
set touched {}
set pins {}
foreach macro $macros {
  set outline [$macro getBBox]
  set iterms [lsort -command { apply { { a b } { string compare [[$a getMTerm] getName] [[$b getMTerm] getName] } } } \
    [$macro getITerms]]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$diode getWidth] / 2 }]
    if { [$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] } {
      set y [expr { [$outline yMin] - $row_height }]
    } else {
      set y [$outline yMax]
    }
    set inst [odb::dbInst_create $block $diode "sram_antenna_[llength $pins]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend touched $net
    lappend pins [list $inst $iterm]
  }
}
utl::info FLW 1030 "ECO: [llength $pins] diodes at [llength $macros] macros' inputs."

legalise_added $routed

# distance from each diode to its pin
set farthest 0
set distances {}
foreach pair $pins {
  lassign $pair inst iterm
  set cell [$inst getBBox]
  set pin [$iterm getBBox]
  set distance [expr { abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                       max(0, [$pin yMin] - [$cell yMax], [$cell yMin] - [$pin yMax]) }]
  lappend distances $distance
  if { $distance > $farthest } {
    set farthest $distance
    set worst "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set distances [lsort -integer $distances]
set median [lindex $distances [expr { [llength $distances] / 2 }]]
utl::info FLW 1031 [format "ECO: diodes %.2f um from their pins at the median, %.2f um at the farthest (%s)." \
  [expr { $median / double($dbu) }] [expr { $farthest / double($dbu) }] $worst]
if { $farthest > $::env(ECO_DIODE_REACH) * $dbu } {
  utl::error FLW 1032 [format "ECO: a diode stands %.2f um from its pin, over %s um." \
    [expr { $farthest / double($dbu) }] $::env(ECO_DIODE_REACH)]
}

route_touched $touched
write_eco
