source [file join [file dirname [info script]] pending.tcl]

set level $::env(LEVEL)
if { [catch { read_db $::env(ODB) } message] || [ord::get_db_block] eq "NULL" } {
  puts "FAIL $level.shift_hold_buffers: $::env(ODB) not read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc passes { inst } {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Returns the buffers and delay cells that drive a net in turn, and the pin
# or input port in front of the first of them.
proc trace_back { net } {
  set passed {}
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list $passed [list port [$bterm getName]]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![passes $inst] } {
      return [list $passed [list pin $inst [[$driver getMTerm] getName]]]
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $passed {}]
}

proc scan_load { inst pin } {
  set master [$inst getMaster]
  expr { ($pin eq "SCD" && [$master findMTerm SCD] ne "NULL")
         || ([$master isBlock] && [string match scan_in* $pin]) }
}

# hold buffers
# Hold repair names every cell it inserts hold<N>, a delay cell or a buffer.
# Delay cells of other names belong to the clock trees and the ECOs.
set holds {}
set other_delays 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]] } {
    lappend holds $inst
  } elseif { [string match sg13g2_dlygate* [$master getName]] } {
    incr other_delays
  }
  if { [$master findMTerm SCD] ne "NULL" } {
    incr flops
  }
}
if { $flops == 0 } {
  puts "FAIL $level.shift_hold_buffers: no scan flop in $::env(ODB)"
  exit 1
}

# loads behind the buffers
# Each load pin and output port is traced back, and every buffer or delay
# cell passed is marked with whether the load is a scan input or other.
set feeds [dict create]
foreach inst [$block getInsts] {
  if { [passes $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || ![passes [$driver getInst]] } {
      continue
    }
    set kind [expr { [scan_load $inst [[$iterm getMTerm] getName]] ? "scan" : "other" }]
    foreach cell [lindex [trace_back [$iterm getNet]] 0] {
      dict set feeds [$cell getName] $kind 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
    set kind [expr { [string match scan_out* [$bterm getName]] ? "scan" : "other" }]
    foreach cell [lindex [trace_back [$bterm getNet]] 0] {
      dict set feeds [$cell getName] $kind 1
    }
  }
}

# shift paths
# A slice's scan_out pin counts as a flop's Q at the top, and its scan_in
# pin or a scan_out port as a scan input. A buffer that feeds a scan input
# and other loads as well is counted apart, as shared.
set groups [dict create shift {} shared {} elsewhere {}]
set areas [dict create shift 0.0 shared 0.0 elsewhere 0.0]
foreach inst $holds {
  set master [$inst getMaster]
  set name [$inst getName]
  lassign [lindex [trace_back [[$inst findITerm A] getNet]] 1] kind source pin
  set group elsewhere
  if { [dict exists $feeds $name scan]
       && (($kind eq "port" && [string match scan_in* $source])
           || ($kind eq "pin" && (($pin eq "Q" && [[$source getMaster] findMTerm SCD] ne "NULL")
                                   || ([[$source getMaster] isBlock] && [string match scan_out* $pin])))) } {
    set group [expr { [dict exists $feeds $name other] ? "shared" : "shift" }]
  }
  dict lappend groups $group $name
  dict set areas $group [expr { [dict get $areas $group] + [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
}

set shift [dict get $groups shift]
set shift_area [dict get $areas shift]
puts [format "info $level.hold_buffers: %d cells named hold<N>, %.0f um2, beside %d scan flops" \
  [llength $holds] [tcl::mathop::+ {*}[dict values $areas]] $flops]
puts [format "info $level.hold_buffers_shift: %d cells, %.0f um2, feeding scan inputs only" [llength $shift] $shift_area]
puts [format "info $level.hold_buffers_shared: %d cells, %.0f um2, feeding scan inputs and other loads" \
  [llength [dict get $groups shared]] [dict get $areas shared]]
puts [format "info $level.hold_buffers_elsewhere: %d cells, %.0f um2" \
  [llength [dict get $groups elsewhere]] [dict get $areas elsewhere]]
puts "info $level.delay_cells_other: $other_delays delay cells of other names, not counted"
if { [info exists ::env(LIST)] && $::env(LIST) ne "" } {
  set handle [open $::env(LIST) w]
  puts $handle [join [lsort $shift] "\n"]
  close $handle
}

# The limit is the slice's. The top's chains are its own flops and the
# slice boundaries, for which no budget has been set, so the top is info only.
if { $level eq "aclr_slice" } {
  set limit [expr { [info exists ::env(SHIFT_LIMIT)] ? $::env(SHIFT_LIMIT) : 150 }]
  verdict $level.shift_hold_buffers [expr { [llength $shift] < $limit }] \
    [format "%d hold buffers on shift paths, %.0f um2, limit fewer than %d" [llength $shift] $shift_area $limit]
} else {
  puts [format "info $level.shift_hold_buffers: %d hold buffers on shift paths, %.0f um2, no limit at the top" \
    [llength $shift] $shift_area]
}

exit [expr { $failed_figures > 0 }]
