source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  set top_latency [mean_clock_arrival clk slow]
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

# clock pins over the slew limit
# A tree buffer that reaches a few far sinks round a macro gives them slow
# edges. Those sinks get a buffer of their own at their centre. The clock
# port's own net and the slice trunks (dont_touch) are left alone, because a
# split there would move whole groups against each other.
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set slow {}
  set xs {}
  set ys {}
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch] } {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max_rise]
    if { $slew > $::env(ECO_CLOCK_SLEW) } {
      lappend slow $pin
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $slow] == 0 } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu) }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu) }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $slow -location [list $x $y] \
    -buffer_name eco_clock_$split -net_name eco_clock_${split}_net
  utl::info FLW 921 "ECO: [llength $slow] clock pins of [$net getName] get a buffer at ($x, $y)."
  incr split
}

# hold
# Only hold is repaired. New nets have no extracted parasitics: a setup
# repair judged them by wire load models (554 endpoints at -5.5 ns on the
# reset tree), and repair_design split high-fanout nets into sg13g2_buf_1
# stages that cost a clock gate's enable 0.8 ns on the slice.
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
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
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
