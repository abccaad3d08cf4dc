source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)
file mkdir $::env(ECO_RESULTS)

# parasitics of sign-off's extraction
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

# connections and cells as routed
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [net_pins $net]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

set scan_flops [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue] }
}]

# worst hold slack of every shift link at the fast corner
proc shift_slacks { flops } {
  set slacks [dict create]
  foreach inst $flops {
    set path [lindex [find_timing_paths -to [get_pins [$inst getName]/SCD] -path_delay min -corner fast] 0]
    if { $path ne "" } {
      dict set slacks [$inst getName] [get_property $path slack]
    }
  }
  return $slacks
}

remove_fillers
global_route -start_incremental

if { $round eq "stitch" } {
  # hold buffers on shift paths
  # A hold buffer is on a shift path when its output reaches only SCD pins,
  # directly or through other such buffers. Buffers on the chain's way out
  # to scan_out are port paths and stay.
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {(^|/)hold\d+$} [$inst getName]] && [regexp {^sg13g2_(buf|dlygate4sd)} [[$inst getMaster] getName]] } {
      dict set candidates [$inst getName] $inst
    }
  }
  set shift [dict create]
  set grown 1
  while { $grown } {
    set grown 0
    dict for {name inst} $candidates {
      if { [dict exists $shift $name] } {
        continue
      }
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      set only_shift [expr { [llength $loads] > 0 }]
      foreach iterm $loads {
        set load [[$iterm getInst] getName]
        if { [[$iterm getMTerm] getName] ne "SCD" && ![dict exists $shift $load] } {
          set only_shift 0
        }
      }
      if { $only_shift } {
        dict set shift $name $inst
        set grown 1
      }
    }
  }
  set removed_area 0.0
  set file [open $::env(ECO_RESULTS)/removed_hold_buffers.txt w]
  puts $file [join [lsort [dict keys $shift]] "\n"]
  close $file
  foreach name [lsort [dict keys $shift]] {
    set inst [dict get $shift $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set master [$inst getMaster]
    set removed_area [expr { $removed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  utl::info FLW 970 [format "Scan ECO: %d hold buffers on shift paths removed, %.0f um2." [dict size $shift] $removed_area]

  # leaves and their clock at the fast corner
  set arrival [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      dict set arrival [[$iterm getInst] getName] [sta::time_sta_ui [dict get $corners fast]]
    }
  }
  set leaves [dict create]
  foreach inst $scan_flops {
    if { ![dict exists $arrival [$inst getName]] } {
      utl::error FLW 971 "Scan ECO: [$inst getName] has no clock arrival."
    }
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    dict lappend leaves [$leaf getName] [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $inst]
  }

  # A leaf is placed at the centre of its flops and clocked at their mean.
  proc leaf_record { name flops } {
    global arrival
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    set times [lmap flop $flops { dict get $arrival [[lindex $flop 2] getName] }]
    set count [llength $flops]
    return [list $name [expr { [tcl::mathop::+ {*}$xs] / $count }] [expr { [tcl::mathop::+ {*}$ys] / $count }] \
      [expr { [tcl::mathop::+ {*}$times] / $count }] $flops]
  }

  # parts
  # Leaves in order of height fill the four chains to the released counts;
  # a leaf across a cut is split by height.
  set chain_count $::env(SCAN_CHAINS)
  set per_chain [expr { int(ceil([llength $scan_flops] / double($chain_count))) }]
  set records [lsort -real -index 2 [lmap {name flops} $leaves { leaf_record $name $flops }]]
  set parts [lrepeat $chain_count {}]
  set part 0
  set filled 0
  foreach record $records {
    lassign $record name x y time flops
    set flops [lsort -real -index 1 $flops]
    while { [llength $flops] > 0 } {
      set room [expr { $part == $chain_count - 1 ? [llength $flops] : $per_chain - $filled }]
      set taken [lrange $flops 0 [expr { $room - 1 }]]
      set flops [lrange $flops $room end]
      lset parts $part [concat [lindex $parts $part] [list [leaf_record $name $taken]]]
      incr filled [llength $taken]
      if { $filled >= $per_chain && $part < $chain_count - 1 } {
        incr part
        set filled 0
      }
    }
  }

  # A leaf's flops from the one nearest the chain's last place, each time
  # to the nearest that is left.
  proc nearest_walk { flops position } {
    set walk {}
    while { [llength $flops] > 0 } {
      lassign $position x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach flop $flops {
        set distance [expr { abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) }]
        if { $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $flops $best]
      lappend walk [lindex $flop 2]
      set position [lrange $flop 0 1]
      set flops [lreplace $flops $best $best]
    }
    return $walk
  }

  # order within a part
  # Bands of about 30 um by leaf centre, an even number so that the chain
  # ends at the west edge where it starts. In a band, leaves within 30 um of
  # a group's first leaf form a group visited from the latest clock to the
  # earliest, so that every link inside a group falls in clock arrival.
  set band [expr { 30.0 }]
  set reach [expr { 30.0 }]
  set orders {}
  set rising 0
  set worst_rise 0.0
  foreach part_leaves $parts {
    set ys [lmap record $part_leaves { lindex $record 2 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr { [tcl::mathfunc::max {*}$ys] - $bottom + 1e-3 }]
    set rows [expr { 2 * max(1, round($height / (2.0 * $band))) }]
    set row_height [expr { $height / $rows }]
    set bands [lrepeat $rows {}]
    foreach record $part_leaves {
      set row [expr { min($rows - 1, int(([lindex $record 2] - $bottom) / $row_height)) }]
      lset bands $row [concat [lindex $bands $row] [list $record]]
    }
    set order {}
    set previous_time ""
    set position [list 0.0 $bottom]
    for { set row 0 } { $row < $rows } { incr row } {
      set sign [expr { $row % 2 ? -1.0 : 1.0 }]
      set along [lsort -real -index 1 [lmap record [lindex $bands $row] { lreplace $record 1 1 [expr { $sign * [lindex $record 1] }] }]]
      set groups {}
      set group {}
      foreach record $along {
        if { [llength $group] > 0 && [lindex $record 1] - [lindex $group 0 1] > $reach } {
          lappend groups $group
          set group {}
        }
        lappend group $record
      }
      if { [llength $group] > 0 } {
        lappend groups $group
      }
      foreach group $groups {
        # The chain's first group rises instead, so that scan_in meets the
        # earliest clock of its region and keeps its port hold.
        set visit [expr { [llength $order] == 0 ? "-increasing" : "-decreasing" }]
        foreach record [lsort -real $visit -index 3 $group] {
          set time [lindex $record 3]
          if { $previous_time ne "" && $time > $previous_time } {
            incr rising
            set worst_rise [expr { max($worst_rise, $time - $previous_time) }]
          }
          set previous_time $time
          foreach inst [nearest_walk [lindex $record 4] $position] {
            lappend order $inst
            lassign [$inst getLocation] x y
            set position [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
          }
        }
      }
    }

    # A chain must not end on the first stage of a synchroniser, whose output
    # would then reach a port in capture. The last other flop goes to the end.
    for { set last [expr { [llength $order] - 1 }] } { $last > 0 } { incr last -1 } {
      if { ![string match *meta_q* [[lindex $order $last] getName]] } {
        break
      }
    }
    lappend orders [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  utl::info FLW 972 [format "Scan ECO: %d links between leaves rise in clock arrival, by %.3f ns at most." $rising $worst_rise]

  # stitch
  set drives {}
  set chain $::env(SCAN_CHAIN_OFFSET)
  foreach order $orders {
    set previous [[[$block findInst input_scan_in_$chain] findITerm X] getNet]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    # A chain that ends far from its pin gets a buffer beside its last flop,
    # since a _1 scan flop drove 0.24 pF to the port in the first trial.
    set output_buffer [$block findInst output_scan_out_$chain]
    set output [$output_buffer findITerm A]
    $output disconnect
    lassign [[lindex $order end] getLocation] x y
    lassign [$output_buffer getLocation] pin_x pin_y
    if { abs($x - $pin_x) + abs($y - $pin_y) > 500 * $dbu } {
      set drive [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_8] scan_out_drive_$chain]
      set driven [odb::dbNet_create $block scan_out_drive_${chain}_net]
      [$drive findITerm A] connect $previous
      [$drive findITerm X] connect $driven
      $drive setLocation $x $y
      $drive setPlacementStatus PLACED
      lappend drives $drive
      set previous $driven
    }
    $output connect $previous
    utl::info FLW 973 "Scan ECO: chain $chain, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
    incr chain
  }

  # Hold buffers left without a load (on the old way out to scan_out) go too.
  set dangling 1
  while { $dangling } {
    set dangling 0
    foreach inst [$block getInsts] {
      if { [regexp {(^|/)hold\d+$} [$inst getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
          utl::info FLW 974 "Scan ECO: [$inst getName] has no load and is removed."
          odb::dbInst_destroy $inst
          if { $output ne "NULL" } {
            odb::dbNet_destroy $output
          }
          set dangling 1
        }
      }
    }
  }

  # spare cells
  # Groups on a grid of at most ECO_SPARE_PITCH um, each at its grid point.
  # The detailed placer moves them into the nearest free sites, and the
  # reach of each function is checked after it.
  set pitch $::env(ECO_SPARE_PITCH)
  set core [$block getCoreArea]
  set columns [expr { int(ceil([$core dx] / double($dbu) / $pitch)) }]
  set rows [expr { int(ceil([$core dy] / double($dbu) / $pitch)) }]
  set spare_cells {inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 buf_2 a21oi_1 o21ai_1 mux2_1}
  set spares {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { [$core xMin] + int(($column + 0.5) * [$core dx] / $columns) }]
      set y [expr { [$core yMin] + int(($row + 0.5) * [$core dy] / $rows) }]
      set prefix [format spare_%02d_%02d $row $column]

      # Three tie nets, so that no cell has two inputs on one net: two inputs
      # of one cell on a tie net were joined by the router in a way that
      # sign-off's extraction read as open, in three groups of two trials.
      set ties {}
      set group {}
      foreach {cell pin suffix} {tielo L_LO low tiehi L_HI high tielo L_LO low_1} {
        set net [odb::dbNet_create $block ${prefix}_$suffix]
        set tie [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_$cell] ${prefix}_${cell}_[llength $ties]]
        [$tie findITerm $pin] connect $net
        lappend ties $net
        lappend group $tie
      }
      set index [dict create]
      foreach cell $spare_cells {
        set number [expr { [dict exists $index $cell] ? [dict get $index $cell] : 0 }]
        dict set index $cell [expr { $number + 1 }]
        set inst [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_$cell] ${prefix}_${cell}_$number]
        set input 0
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect [lindex $ties $input]
            incr input
          }
        }
        lappend group $inst
      }
      foreach inst $group {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend spares $inst
      }
    }
  }
  # One free site either side, so that no spare pin abuts another cell's.
  set_placement_padding -instances [lmap inst $spares { $inst getName }] -left 1 -right 1
  utl::info FLW 975 "Scan ECO: [expr { $rows * $columns }] spare groups, [llength $spares] cells, on a grid of $columns by $rows."
  set changed [concat $spares $drives]
} else {
  # hold on sign-off's extraction of the first round
  # The first round's own timer read each rewired Q net with its old
  # extracted wire, up to 0.19 ns off in either direction, so hold is judged
  # only here. The SCD arc is timed in every mode, so shift links get the
  # closure ECO's margin as functional paths do.
  set before [shift_slacks $scan_flops]
  utl::info FLW 977 [format "Scan ECO: worst shift hold %.4f ns at the fast corner on the extraction." \
    [tcl::mathfunc::min {*}[dict values $before]]]
  # drivers near their load limit
  # Rerouted neighbours move loads: in a trial u_bist/_126_/Y, which the
  # closure ECO had buffered, read 315.3 fF against 300 fF at the slow
  # corner. As in the closure ECO, a driver within 5% of its limit takes the
  # next drive strength of its function, or an sg13g2_buf_4 beside it where
  # there is none. repair_design is not used: it also split 32 nets over the
  # fanout limit into buffer trees, which cost a trial 1.32 ns of setup.
  with_output_to_variable report { report_check_types -max_capacitance -max_count 2000 -digits 5 }
  set loaded 0
  foreach {line pin limit cap} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} $report] {
    if { [string first / $pin] < 0 || $cap < 0.95 * $limit } {
      continue
    }
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    if { [sta::is_clock $sta_pin] } {
      continue
    }
    set driver [sta::sta_to_db_pin $sta_pin]
    set inst [$driver getInst]
    set sizes {}
    if { [regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> function strength] } {
      set sizes [lsort -integer [lmap cell [get_lib_cells ${function}_*] {
        expr { [regexp {_(\d+)$} [get_name $cell] -> size] && $size > $strength ? $size : [continue] }
      }]]
    }
    if { [llength $sizes] > 0 } {
      replace_cell [$inst getName] ${function}_[lindex $sizes 0]
      utl::info FLW 985 [format "Scan ECO: %s at %.1f fF of %.0f fF, %s becomes %s." $pin [expr { 1000 * $cap }] [expr { 1000 * $limit }] [$inst getName] ${function}_[lindex $sizes 0]]
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$driver getNet] getName]] \
        -location [list [expr { [[$inst getBBox] xMin] / double($dbu) }] [expr { [[$inst getBBox] yMin] / double($dbu) }]] \
        -buffer_name scan_order_load_$loaded -net_name scan_order_load_${loaded}_net
      utl::info FLW 986 [format "Scan ECO: %s at %.1f fF of %.0f fF gets a buffer." $pin [expr { 1000 * $cap }] [expr { 1000 * $limit }]]
    }
    incr loaded
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
  set file [open $::env(ECO_RESULTS)/shift_hold_repaired.txt w]
  dict for {name slack} [shift_slacks $scan_flops] {
    puts $file [list $name $slack]
  }
  close $file
  set changed [lmap inst [$block getInsts] {
    expr { [dict exists $routed_cells [$inst getName]] && [dict get $routed_cells [$inst getName]] eq [[$inst getMaster] getName]
           ? [continue] : $inst }
  }]
  utl::info FLW 979 "Scan ECO: [llength $changed] new or resized cells."
}

# legalise the new cells only
set new [dict create]
foreach inst $changed {
  dict set new [$inst getName] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# spare reach
# For every function of the groups, the farthest point from its nearest
# copy, over points where a cell can stand, sampled every 10 um. The true
# figure lies at most one step above the sampled one, which is added.
if { $round eq "stitch" } {
  set copies [dict create]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    dict lappend copies [[$inst getMaster] getName] [list $x $y]
  }
  set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue] } }]
  set step [expr { 10 * $dbu }]
  set farthest [dict create]
  for { set x [$core xMin] } { $x <= [$core xMax] } { incr x $step } {
    for { set y [$core yMin] } { $y <= [$core yMax] } { incr y $step } {
      set inside 0
      foreach box $macros {
        if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          set inside 1
          break
        }
      }
      if { $inside } {
        continue
      }
      dict for {master places} $copies {
        set nearest 1e30
        foreach place $places {
          set distance [expr { abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) }]
          if { $distance < $nearest } {
            set nearest $distance
          }
        }
        if { ![dict exists $farthest $master] || $nearest > [dict get $farthest $master] } {
          dict set farthest $master $nearest
        }
      }
    }
  }
  set worst_master ""
  set worst 0.0
  dict for {master distance} $farthest {
    if { $distance > $worst } {
      set worst $distance
      set worst_master $master
    }
  }
  set reach [expr { ($worst + $step) / double($dbu) }]
  utl::info FLW 981 [format "Scan ECO: every point outside the macros lies within %.1f um of each spare function (worst %s)." \
    $reach $worst_master]
  if { $reach > $::env(ECO_SPARE_REACH) } {
    utl::error FLW 982 [format "Scan ECO: spare reach %.1f um exceeds %.1f um." $reach $::env(ECO_SPARE_REACH)]
  }
}

# reroute the nets whose pins changed
# In order of name, so that runs repeat.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {POWER GROUND} &&
       (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]) } {
    lappend touched $name
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "Scan ECO: wires of [llength $touched] nets removed."
global_route -end_incremental
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -droute_end_iter 64 \
  -output_drc $::env(REPORTS_DIR)/6_eco_${round}_drc.rpt]
detailed_route {*}$route_args

# antennas, up to three rounds
for { set pass 0 } { $pass < 3 && [check_antennas] } { incr pass } {
  repair_antennas
  detailed_route {*}$route_args
}

# fill and supply
# global_connect passes over dont_touch cells, so the spares are released
# while it runs.
if { $round eq "stitch" } {
  set_placement_padding -instances [lmap inst $spares { $inst getName }] -left 0 -right 0
}
filler_placement $::env(FILL_CELLS)
set spares [lmap inst [$block getInsts] { expr { [string match spare_* [$inst getName]] ? $inst : [continue] } }]
foreach inst $spares {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
