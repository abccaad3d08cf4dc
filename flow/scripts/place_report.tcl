source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# timing by corner
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $report
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/place_endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -digits 3 > $::env(REPORTS_DIR)/place_paths.txt

# utilisation over the core, macros included
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set dbu2 [expr { pow([$block getDbUnitsPerMicron], 2) }]

# congestion
# Global routing here only estimates congestion, and its result is not saved.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt \
  -verbose

set report [open $::env(REPORTS_DIR)/place_summary.txt a]
puts $report [format "core %.0f um2, cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
  [expr { $core_area / $dbu2 }] [expr { $cell_area / $dbu2 }] [expr { $macro_area / $dbu2 }] \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $report "instances [llength [$block getInsts]]"
close $report
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]
