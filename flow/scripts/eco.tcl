source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_buffers.tcl]

# parasitics of sign-off's extraction
# The flow's own extraction reads the routed layout faster than sign-off,
# so the repairs below judge the layout as sign-off does.
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# early leaves
# The tree stage balanced its leaves on estimated wires. After extraction
# the sample input registers of the top saw the clock 0.89 ns before the
# registers' mean, against a port skew limit of 0.5 ns. Every leaf net whose
# registers' mean lies more than ECO_LEAF_WINDOW before the mean of all
# registers gets a buffer ahead of them, round by round, as in the tree
# stage. The registers of one leaf net are buffered in groups within 150 um.
# In run 39 a single buffer at the centre of five sample distribution
# registers spread along the strip drove 0.49 pF at 657 ps of edge at the
# typical corner. It came in the last round, whose new nets have no
# extracted parasitics, so no later step saw it. Only the top sets the
# window.
if { [env_var_exists_and_non_empty ECO_LEAF_WINDOW] } {
  set leaf_target [expr { [mean_clock_arrival clk slow] - $::env(ECO_LEAF_WINDOW) }]
  set leaf_buffers 0
  for { set round 0 } { $round < 6 } { incr round } {
    set leaves [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves [$net getName] [list $pin [sta::time_sta_ui [dict get $corners slow]]]
    }
    set changed 0
    dict for {net sinks} $leaves {
      set times [lmap sink $sinks { lindex $sink 1 }]
      if { [tcl::mathop::+ {*}$times] / [llength $times] >= $leaf_target } {
        continue
      }
      set placed [lmap sink $sinks {
        lassign [[sta::sta_to_db_pin [lindex $sink 0]] getAvgXY] found x y
        list [lindex $sink 0] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]
      }]
      foreach group [sink_groups $placed 150.0 8] {
        buffer_at_centre [lmap sink $group { lindex $sink 0 }] sg13g2_buf_4 eco_leaf_$leaf_buffers
        incr leaf_buffers
      }
      set changed 1
    }
    if { !$changed } {
      break
    }
  }
  utl::info FLW 928 [format "ECO: %d leaf buffers, leaves aimed at %.3f ns or later." $leaf_buffers $leaf_target]
}

# stage trims
# The slice's tree is balanced on estimated wires. On sign-off's extraction
# its stages, each a gate or stand-in with its own trim cell, driver,
# branches and leaves, still differ by about 0.1 ns, mostly by region, while
# the registers of one stage lie within a few tens of picoseconds. So every
# trim cell, which drives only its stage's driver, is given the size among
# the buffers and delay cells that brings the centre of its registers'
# arrivals closest to one common aim, and the aim is the one that leaves the
# smallest spread. All trims take each size at once, since a trim changes
# little outside its own stage.
proc stage_sinks { trim } {
  set sinks {}
  set queue [list $trim]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue inst]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]] } {
        lappend queue $load
      } elseif { ![[$load getMaster] isBlock] } {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc stage_spans { stages } {
  set arrival [dict create]
  sta::worst_slack_cmd max
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sta::time_sta_ui [dict get $corners slow]]
  }
  set spans {}
  dict for {trim sinks} $stages {
    set times [lmap sink $sinks { expr { [dict exists $arrival $sink] ? [dict get $arrival $sink] : [continue] } }]
    if { [llength $times] == 0 } {
      utl::error FLW 935 "No clock arrival below [$trim getName]."
    }
    lappend spans [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $spans
}

proc spread { spans } {
  return [expr { [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]] \
    - [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]] }]
}

if { [env_var_exists_and_non_empty ECO_STAGE_TRIMS] } {
  set stages [dict create]
  set sizes {}
  foreach inst [$block getInsts] {
    if { [string match clock_trim_* [$inst getName]] && [llength [stage_sinks $inst]] > 0 } {
      dict set stages $inst [stage_sinks $inst]
      lappend sizes [[$inst getMaster] getName]
    }
  }
  set before [spread [stage_spans $stages]]
  foreach trim [dict keys $stages] {
    $trim setDoNotTouch 0
  }

  set options [lrepeat [dict size $stages] {}]
  foreach size $::env(ECO_STAGE_TRIMS) {
    foreach trim [dict keys $stages] {
      replace_cell [$trim getName] $size
    }
    set index 0
    foreach span [stage_spans $stages] {
      lset options $index [concat [lindex $options $index] [list [list $size {*}$span]]]
      incr index
    }
  }

  set best {}
  set all [concat {*}[lmap choices $options { lmap option $choices { lindex $option 1 } }]]
  set last [tcl::mathfunc::max {*}[concat {*}[lmap choices $options { lmap option $choices { lindex $option 2 } }]]]
  for { set aim [tcl::mathfunc::min {*}$all] } { $aim <= $last } { set aim [expr { $aim + 0.002 }] } {
    set picks [lmap choices $options {
      set pick [lindex $choices 0]
      foreach option $choices {
        lassign $option size low high
        if { abs(($low + $high) / 2.0 - $aim) < abs(([lindex $pick 1] + [lindex $pick 2]) / 2.0 - $aim) } {
          set pick $option
        }
      }
      set pick
    }]
    set result [spread [lmap pick $picks { lrange $pick 1 2 }]]
    if { $best eq "" || $result < [lindex $best 0] - 1e-4 } {
      set best [list $result $aim $picks]
    }
  }
  lassign $best estimate aim picks
  set changed 0
  foreach trim [dict keys $stages] pick $picks size $sizes {
    replace_cell [$trim getName] [lindex $pick 0]
    $trim setDoNotTouch 1
    if { [lindex $pick 0] ne $size } {
      incr changed
    }
  }
  set after [spread [stage_spans $stages]]
  utl::info FLW 934 [format "ECO: %d of %d stage trims resized, aim %.3f ns, stage spread %.3f ns before, %.3f ns after (%.3f ns estimated)." \
    $changed [dict size $stages] $aim $before $after $estimate]
}

# slice clock offsets
# The top's tree was balanced on estimated wires, which read the top's own
# tree about 1 ns slower than extraction and the slice trunks less so, so the
# slices' registers saw the clock 0.4 to 0.6 ns after the top's. The delay
# cells ahead of each slice's clock gate are changed one step at a time
# between a buffer and the three delay cells, until the slice's mean, its
# pin's arrival plus its view's tree, lies within 50 ps of the top's
# registers' mean at the slow corner.
proc clock_driver { iterm } {
  set output [[$iterm getNet] getFirstOutput]
  return [expr { $output eq "NULL" ? "NULL" : [$output getInst] }]
}

proc slice_offset { slice } {
  global inner_latency top_latency
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin $slice/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { [sta::time_sta_ui [dict get $arrivals clk slow]] + $inner_latency - $top_latency }]
}

set slices [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "aclr_slice" ? [$inst getName] : [continue] }
}]
if { [llength $slices] > 0 } {
  source [file join [file dirname [info script]] slice_view_latency.tcl]
  set inner_latency [slice_view_latency $::env(SLICE_VIEWS)/aclr_slice_slow.lib]
  set top_latency [flop_clock_mean slow]
  set ladder {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  foreach slice [lsort $slices] {
    set gate [clock_driver [[$block findInst $slice] findITerm clk]]
    while { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
      set gate [clock_driver [$gate findITerm A]]
    }
    set chain {}
    set cell [clock_driver [$gate findITerm CLK]]
    while { $cell ne "NULL" && [lsearch -exact $ladder [[$cell getMaster] getName]] >= 0 } {
      lappend chain $cell
      set cell [clock_driver [$cell findITerm A]]
    }
    set offset [slice_offset $slice]
    set before $offset
    set steps 0
    while { abs($offset) > 0.05 } {
      set step [expr { $offset > 0 ? -1 : 1 }]
      set best {}
      foreach cell $chain {
        set name [$cell getName]
        set now [[$cell getMaster] getName]
        set next [lindex $ladder [expr { [lsearch -exact $ladder $now] + $step }]]
        if { $next eq "" } {
          continue
        }
        replace_cell $name $next
        set trial [slice_offset $slice]
        replace_cell $name $now
        if { $best eq "" || abs($trial) < abs([lindex $best 0]) } {
          set best [list $trial $name $next]
        }
      }
      if { $best eq "" || abs([lindex $best 0]) >= abs($offset) } {
        break
      }
      lassign $best offset name next
      replace_cell $name $next
      incr steps
    }
    utl::info FLW 924 [format "ECO: %s clock offset %.3f ns, %.3f ns after %d steps on %d delay cells." \
      $slice $before $offset $steps [llength $chain]]
  }
}

# slow tree nets
# A tree buffer that drives a long net gives every sink on it a slow edge,
# and the delay adds up in the stages below. In run 34 the top's reset
# synchroniser hung on a 2.1 mm leaf net from one sg13g2_buf_4 with a
# 0.75 ns edge, 0.51 ns behind the mean of the port registers against a
# limit of 0.5 ns. The driver of such a net is sized up one step a time, to
# sg13g2_buf_16 at most, before any sink is buffered. Sizing keeps the routed
# wire and its extracted parasitics, so each step is judged as sign-off will
# see it. Only the top sets ECO_CLOCK_SIZING.
if { [env_var_exists_and_non_empty ECO_CLOCK_SIZING] } {
  set sized 0
  for { set round 0 } { $round < 3 } { incr round } {
    set changed 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [$inst isDoNotTouch] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength] ||
           $strength >= 16 } {
        continue
      }
      set slew 0.0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
        }
      }
      if { $slew <= $::env(ECO_CLOCK_SLEW) } {
        continue
      }
      replace_cell [$inst getName] sg13g2_buf_[expr { $strength * 2 }]
      incr sized
      set changed 1
    }
    if { !$changed } {
      break
    }
  }
  utl::info FLW 929 "ECO: $sized sizing steps on clock tree drivers."
}

# clock pins over the slew limit, clock nets over the fanout limit
# A tree buffer that reaches a few far sinks round a macro gives them slow
# edges. Those sinks get a buffer of their own, one for each group of them
# within 150 um, because one buffer at the centre of sinks spread along the
# strip left them slow again. A clock net with more than 8 sinks, the kit's
# fanout limit, is split into groups of at most 8 in the same way. The clock
# port's own net and the slice trunks (dont_touch) are left alone, because a
# split there would move whole groups against each other. Only the clock pins
# of registers and macros count as slow, as sign-off judges them. A slow
# buffer input shows as delay at the buffer's output, and on the 1.0 slice a
# later round that buffered the inputs of an earlier round's buffers on long
# tree nets again added clock stages and broke setup and hold.
set register_clocks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set sinks {}
  set slow {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set sink [list $pin [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    lappend sinks $sink
    if { [dict exists $register_clocks [get_full_name $pin]] &&
         [get_property $pin slew_max_rise] > $::env(ECO_CLOCK_SLEW) } {
      lappend slow $sink
    }
  }
  if { [llength $sinks] > 8 } {
    set groups [sink_groups $sinks 1e9 [expr { int(ceil([llength $sinks] / ceil([llength $sinks] / 8.0))) }]]
  } elseif { [llength $slow] > 0 } {
    set groups [sink_groups $slow 150.0 8]
  } else {
    continue
  }
  foreach group $groups {
    buffer_at_centre [lmap sink $group { lindex $sink 0 }] sg13g2_buf_8 eco_clock_$split
    incr split
  }
  utl::info FLW 921 "ECO: [llength $sinks] clock pins of [$net getName], [llength $slow] of them slow, get [llength $groups] buffers."
}

# drivers over their load limit
# A few registers and gates drive long nets past their load limit at the
# slow corner (up to 349 fF against 300 fF on the slice). Each gets the next
# drive strength of its own function, or a buffer beside it where there is
# none. That also speeds the paths that start there: one such register began
# the slice's worst setup path.
# The reroute after the ECO moves a net's load by a few femtofarads (run 48:
# the top's u_mbist_ctrl/done_flags[12] read 600.2 fF against 600 at
# sign-off), so drivers within ECO_CAP_MARGIN of their limit count as over.
# Clock drivers count only once over it: their sizes are the tree's balance.
with_output_to_variable report { report_check_types -max_capacitance -max_count 2000 -digits 5 }
set upsized 0
# Each round names its buffers after the variant that it reads, so that the
# second round's do not take the first's names.
set load_name eco_load_$::env(FLOW_VARIANT)_
set near {}
foreach {line pin limit cap} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} $report] {
  # ports have their limits from the block's user and are not repaired here
  if { [string first / $pin] < 0 } {
    continue
  }
  if { $cap > $limit || ($cap > $limit * (1.0 - $::env(ECO_CAP_MARGIN))
                         && ![sta::is_clock [get_pins [string map {[ \\[ ] \\]} $pin]]]) } {
    lappend near $pin
  }
}
utl::info FLW 936 "ECO: [llength $near] drivers within [expr { 100.0 * $::env(ECO_CAP_MARGIN) }]% of their load limit or over it."
foreach pin $near {
  set driver [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin]]]
  set inst [$driver getInst]

  # An SRAM output has no other size, and the buffer goes beside its pin
  # rather than at the macro's corner.
  if { [[$inst getMaster] isBlock] } {
    set box [$driver getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$driver getNet] getName]] \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
      -buffer_name $load_name$upsized -net_name $load_name${upsized}_net
    utl::info FLW 933 "ECO: $pin over its load limit gets a buffer."
    incr upsized
    continue
  }
  if { ![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> function strength] } {
    continue
  }
  set stronger {}
  foreach cell [get_lib_cells ${function}_*] {
    if { [regexp {_(\d+)$} [get_name $cell] -> size] && $size > $strength } {
      lappend stronger [list $size [get_name $cell]]
    }
  }
  if { [llength $stronger] == 0 } {
    set net [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin]]] getNet]
    set location [list [expr { [[$inst getBBox] xMin] / double($dbu) }] [expr { [[$inst getBBox] yMin] / double($dbu) }]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
      -buffer_name $load_name$upsized -net_name $load_name${upsized}_net
    utl::info FLW 925 "ECO: [$inst getName] over its load limit has no stronger size and gets a buffer."
    incr upsized
    continue
  }
  set cell [lindex [lsort -integer -index 0 $stronger] 0 1]
  utl::info FLW 926 "ECO: [$inst getName] over its load limit becomes $cell."
  replace_cell [$inst getName] $cell
  incr upsized
}
utl::info FLW 927 "ECO: $upsized drivers over their load limit repaired."

# setup by sizing, then hold
# Setup is repaired by resizing only. New nets have no extracted parasitics:
# a full setup repair judged them by wire load models (554 endpoints at
# -5.5 ns on the reset tree), and repair_design split high-fanout nets into
# sg13g2_buf_1 stages that cost a clock gate's enable 0.8 ns on the slice.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0

# legalise the changed cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 922 "ECO: [llength $changed] new or resized cells."
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# reroute the touched nets
# The nets go in order of name, not of address, so that runs repeat.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set touched [lmap name [lsort [dict keys $touched]] { dict get $touched $name }]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 923 "ECO: wires of [llength $touched] nets removed."
global_route -end_incremental
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -droute_end_iter 64 \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt]
detailed_route {*}$route_args

# antennas
# Rerouted nets can break the antenna rules again: on the slice the first
# ECO left six nets up to a ratio of 261 against 200. Diodes and another
# route, up to three times.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}

# fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
