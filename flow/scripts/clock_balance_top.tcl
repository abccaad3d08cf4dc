# ORFS sources hooks inside a procedure, so the values that the procedures
# below share are made global.
global inner_latency
set block [ord::get_db_block]

# slice gates back on the port
foreach iterm $::root_pins {
  $iterm connect $::root_net
}

# propagated clocks on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# the top's own leaves first, then the groups
source [file join [file dirname [info script]] balance_sinks.tcl]
detailed_placement
estimate_parasitics -placement

# slice tree from its view
source [file join [file dirname [info script]] slice_view_latency.tcl]
set inner_latency [slice_view_latency $::env(SLICE_VIEWS)/aclr_slice_slow.lib]

proc location_of { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}

proc latencies {} {
  global inner_latency
  set found [dict create top [flop_clock_mean slow]]
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [sta::get_port_pin_error pin $slice/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set found $slice [expr { [sta::time_sta_ui [dict get $arrivals clk slow]] + $inner_latency }]
  }
  return $found
}

# Inserts a delay cell ahead of the given loads and returns the cell. Its
# output net must not share the cell's name: sta then reads that net's nodes
# in the parasitics as the cell's pins and leaves the net unannotated.
proc delay_ahead { net loads cell location name } {
  set others [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] && [lsearch -exact $loads $iterm] < 0 ? $iterm : [continue] }
  }]
  if { [llength $others] == 0 } {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location $location -buffer_name $name -net_name ${name}_clock]
  } else {
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location $location -buffer_name $name -net_name ${name}_clock]
  }
  return [sta::sta_to_db_inst $buffer]
}

# tails
# Each group is fed by one net: the top's tree by the port's net less the
# slice gates, and each slice by the port's net to its gate.
set tails [dict create]
dict set tails top [list $::root_net [lmap iterm [$::root_net getITerms] {
  expr { [lsearch -exact $::root_pins $iterm] < 0 && [$iterm isInputSignal] ? $iterm : [continue] }
}]]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} gate $::root_pins {
  dict set tails $slice [list $::root_net [list $gate]]
}

# slice reserve
# With SLICE_DELAY_RESERVE set, every slice gate first gets those cells ahead
# of it, so that the latest slice has delay cells too and the ECO can step
# any slice either way along its ladder once sign-off has extracted the
# trunks.
if { [env_var_exists_and_non_empty SLICE_DELAY_RESERVE] } {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    foreach cell $::env(SLICE_DELAY_RESERVE) {
      lassign [dict get $tails $slice] net loads
      set location [location_of [[lindex $loads 0] getInst]]
      set input [[delay_ahead $net $loads $cell $location ${slice}_delay] findITerm A]
      dict set tails $slice [list [$input getNet] [list $input]]
    }
  }
  estimate_parasitics -placement
}

# balance
# Every group gets delay cells beside the clock port until its registers see
# the clock as late as the latest group's, at the slow corner, within 40 ps.
set groups [latencies]
puts "Clock latency by group before balance (ns): $groups"
set target [tcl::mathfunc::max {*}[dict values $groups]]
for { set round 0 } { $round < 60 } { incr round } {
  set changed 0
  dict for {group latency} $groups {
    set short [expr { $target - $latency }]
    if { $short < 0.04 } {
      continue
    }
    lassign [dict get $tails $group] net loads
    set cell [expr { $short > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1" }]
    set location [location_of [[lindex $loads 0] getInst]]
    set input [[delay_ahead $net $loads $cell $location ${group}_delay] findITerm A]
    dict set tails $group [list [$input getNet] [list $input]]
    set changed 1
  }
  if { !$changed } {
    break
  }
  estimate_parasitics -placement
  set groups [latencies]
}
puts "Clock latency by group after balance (ns): $groups"

# repair on the balanced tree
# The constraints are read again there, so that the port budgets refer to the
# mean arrival after the delay cells.
source [file join [file dirname [info script]] post_cts.tcl]
