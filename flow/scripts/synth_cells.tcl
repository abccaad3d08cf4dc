source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# cells by unit
# Buffers and ties are left out, because the flow moves them freely. A
# unit is the instance path below the top, two levels deep.
set depth 2
set counts [dict create]
set gated 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|tie)} $master] } {
    continue
  }
  set path [split [string map {\\ {}} [$inst getName]] /]
  if { [llength $path] == 1 } {
    set unit "(top)"
  } else {
    set unit [join [lrange $path 0 [expr { min($depth, [llength $path] - 1) - 1 }]] /]
  }
  dict incr counts $unit
  if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *slgcp* $master] } {
    incr flops
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match *slgcp* [[[$driver getInst] getMaster] getName]] } {
      incr gated
    }
  }
}

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-40s %7d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-40s %7d" total $total]
puts $report [format "flops %d, behind clock gates %d (%.1f%%)" $flops $gated \
  [expr { 100.0 * $gated / max($flops, 1) }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_cells.txt]
