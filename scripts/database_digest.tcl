# Sorted digest of a database (ODB) into DIGEST: every instance with its
# master, place, orientation and status, every net with its pins, global
# route guides and detailed wire. Two builds of one stage are equal when
# their digests are.
read_db $::env(ODB)
set block [ord::get_db_block]
set lines {}

foreach inst [$block getInsts] {
  set location [$inst getLocation]
  lappend lines "inst [$inst getName] [[$inst getMaster] getName] $location [$inst getOrient] [$inst getPlacementStatus]"
}

foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lappend lines "net $name [$net getSigType] [lsort $pins]"

  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[llength $guides] > 0} {
    lappend lines "guides $name [lsort $guides]"
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend lines "wire $name [$wire length] [$wire count]"
  }
}

set digest [open $::env(DIGEST) w]
puts $digest [join [lsort $lines] "\n"]
close $digest
puts "digest [llength $lines] lines of $::env(ODB)"
