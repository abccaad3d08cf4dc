# leaf balance
# The tree builder balances the branches behind clock gates against the free
# branches only coarsely: at the slow corner the free flops saw the clock up
# to 0.5 ns before the gated ones. The flops of each early leaf net get a
# buffer of their own, round by round, until the leaf's mean latency lies
# within the window below the latest leaf's. A delay cell in place of the
# buffer overshot by up to 1 ns under a leaf's load.
set block [ord::get_db_block]
set window $::env(CLOCK_BALANCE_WINDOW)

proc leaf_latencies {} {
  set found [::clock_arrival::latencies]
  set leaves [dict create]
  dict for {pin corners} [dict get $found clk] {
    set name [get_full_name $pin]
    if { ![string match */CLK $name] } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [list $pin [expr { 1e9 * [lindex [dict values $corners] 0] }]]
  }
  return $leaves
}

# The target is fixed once, from the latest leaves of the built tree, so
# that the delay cells never move it.
proc leaf_means { leaves } {
  set means [dict create]
  dict for {net sinks} $leaves {
    set values [lmap sink $sinks { lindex $sink 1 }]
    dict set means $net [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  return $means
}

source [file join [file dirname [info script]] clock_buffers.tcl]
set leaves [leaf_latencies]
set target [expr { [tcl::mathfunc::max {*}[dict values [leaf_means $leaves]]] - $window }]
set added 0
for { set round 0 } { $round < 8 } { incr round } {
  set changed 0
  dict for {net mean} [leaf_means $leaves] {
    set short [expr { $target - $mean }]
    if { $short <= 0.03 } {
      continue
    }
    set pins [lmap sink [dict get $leaves $net] { lindex $sink 0 }]
    buffer_at_centre $pins sg13g2_buf_4 clock_delay_$added
    incr added
    set changed 1
  }
  if { !$changed } {
    break
  }
  estimate_parasitics -placement
  set leaves [leaf_latencies]
}
utl::info FLW 931 [format "Leaf balance: %d delay cells, leaves aimed at %.3f ns or later." $added $target]
