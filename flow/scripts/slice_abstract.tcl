read_db $::env(ODB)
set master [[ord::get_db] findMaster aclr_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# obstructions from the slice's LEF
set handle [open $::env(SLICE_LEF)]
set text [read $handle]
close $handle
set obstructions [string range $text [string first "  OBS" $text] end]
set boxes {}
set layer ""
foreach line [split $obstructions "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
    set layer [[[ord::get_db] getTech] findLayer $name]
  } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] } {
    lappend boxes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]]
  } elseif { [regexp {^\s*END\s*$} $line] } {
    break
  }
}
if { [llength $boxes] == 0 } {
  utl::error FLW 983 "No obstruction read from $::env(SLICE_LEF)."
}

# The master keeps its pins; only its obstructions follow the new LEF.
foreach box [$master getObstructions] {
  odb::dbBox_destroy $box
}
foreach box $boxes {
  odb::dbBox_create $master {*}$box
}
utl::info FLW 984 "[llength $boxes] obstructions of aclr_slice taken from $::env(SLICE_LEF)."
write_db $::env(ODB)
