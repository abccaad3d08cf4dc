source [file join [file dirname [info script]] pending.tcl]

set level $::env(LEVEL)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# utilisation
# Standard cells and macros over the core, as the slice's outline counts
# them. The outline was sized for 53% at the end of the flow, and two points
# either side are allowed for the clock tree and repair.
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / $dbu * [$core dy] / $dbu }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set used [expr { $used + [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
}
set utilisation [expr { 100.0 * $used / $core_area }]
if { $level eq "aclr_slice" } {
  verdict $level.utilisation [expr { $utilisation >= 51.0 && $utilisation <= 55.0 }] \
    [format "%.1f%% of %.0f um2, limit 51 to 55%%" $utilisation $core_area]
} else {
  puts [format "info $level.utilisation: %.1f%% of %.0f um2, no limit at the top" $utilisation $core_area]
}

# parasitics and clocks
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# skew and insertion delay
# Each clock's latency is taken at the clock pins of its own flops, midway
# between early and late, with clock gates and macros left out. The skew
# limit is the 0.2 ns that the slice's port budgets allow between two
# registers of a boundary path.
set found [::clock_arrival::latencies]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set latencies {}
  if { [dict exists $found $name] } {
    dict for {pin corners} [dict get $found $name] {
      if { [string match */CLK [get_full_name $pin]] } {
        lappend latencies [expr { 1e9 * [lindex [dict values $corners] 0] }]
      }
    }
  }
  if { [llength $latencies] == 0 } {
    verdict $level.clock_$name 0 "no flop found on the clock"
    continue
  }
  set lowest [tcl::mathfunc::min {*}$latencies]
  set highest [tcl::mathfunc::max {*}$latencies]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  set skew [expr { $highest - $lowest }]
  verdict $level.clock_skew_$name [expr { $skew <= 0.2 }] \
    [format "%.3f ns over %d flops, limit 0.2 ns" $skew [llength $latencies]]
  puts [format "info $level.insertion_delay_$name: %.3f ns mean, %.3f to %.3f ns" $mean $lowest $highest]
}

exit [expr { $failed_figures > 0 }]
