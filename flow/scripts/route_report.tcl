source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set report [open $::env(REPORTS_DIR)/route_summary.txt w]

# timing by corner
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
}

# clock latency at the registers
# Clock gates and macros are left out, as the port budgets leave them out.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    puts $report [format "%-8s %-5s latency min %6.3f  mean %6.3f  max %6.3f ns over %d registers" \
      $clock $corner [tcl::mathfunc::min {*}$values] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# area and routing
set block [ord::get_db_block]
set dbu2 [expr { pow([$block getDbUnitsPerMicron], 2) }]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
    incr cells
  }
}
puts $report [format "cells %d, cell area %.0f um2" $cells [expr { $cell_area / $dbu2 }]]
set markers 0
if { [file exists $::env(REPORTS_DIR)/5_route_drc.rpt] } {
  set markers [llength [regexp -all -inline {violation type} [exec cat $::env(REPORTS_DIR)/5_route_drc.rpt]]]
}
puts $report "router DRC markers $markers"
puts $report "antenna violations [check_antennas]"
close $report

report_checks -scenes slow -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/route_paths.txt
report_checks -scenes slow -path_delay max -path_group clk -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORTS_DIR)/route_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end \
  >> $::env(REPORTS_DIR)/route_paths.txt
report_checks -scenes fast -path_delay min -path_group clk -digits 3 >> $::env(REPORTS_DIR)/route_paths.txt
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/route_skew.txt
puts [exec cat $::env(REPORTS_DIR)/route_summary.txt]
