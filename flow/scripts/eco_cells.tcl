proc frozen_inst { name master } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || ![string match $master [[$inst getMaster] getName]] } {
    utl::error FLW 960 "ECO: $name is not a $master in the frozen top."
  }
  return $inst
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc source_flop { net } {
  set driver [[$net getFirstOutput] getInst]
  while { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    set driver [[[$driver findITerm A] getNet] getFirstOutput]
    set driver [$driver getInst]
  }
  return [$driver getName]
}

proc fill_runs { } {
  set runs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      dict lappend runs [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set merged [dict create]
  dict for {y spans} $runs {
    set joined {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if { [llength $joined] > 0 && [lindex $joined end 1] == $left } {
        lset joined end 1 $right
      } else {
        lappend joined [list $left $right]
      }
    }
    dict set merged $y $joined
  }
  return $merged
}

proc add_cell { name master_name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set want_x [expr { round($x * $dbu) }]
  set want_y [expr { round($y * $dbu) }]
  set best {}
  dict for {row_y runs} [fill_runs] {
    foreach run $runs {
      lassign $run left right
      if { $right - $left < $width } {
        continue
      }
      set place_x [expr { min(max($want_x, $left), $right - $width) }]
      set place_x [expr { $left + (($place_x - $left) / $step) * $step }]
      set cost [expr { abs($place_x - $want_x) + abs($row_y - $want_y) }]
      if { $best eq {} || $cost < [lindex $best 0] } {
        set best [list $cost $place_x $row_y]
      }
    }
  }
  lassign $best cost place_x place_y
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] == $place_y && [$box xMax] > $place_x && [$box xMin] < $place_x + $width } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == $place_y } {
      set orient [$row getOrient]
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  utl::info FLW 965 "ECO: $name at [expr { $place_x / double($dbu) }] [expr { $place_y / double($dbu) }] in place of $removed fill cells."
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc centre { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap inst $insts { expr { [[$inst getBBox] xMin] + [[$inst getBBox] xMax] } }]
  set ys [lmap inst $insts { expr { [[$inst getBBox] yMin] + [[$inst getBBox] yMax] } }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / double(2 * [llength $xs] * $dbu) }] \
    [expr { [tcl::mathop::+ {*}$ys] / double(2 * [llength $ys] * $dbu) }]]
}

proc routed_cells { } {
  set routed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] 1
  }
  return $routed
}

# The new cells stand on free sites already, so the placer is only a check.
proc legalise_added { routed } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

# The nets go in order of name, so that runs repeat.
proc route_touched { nets } {
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach name [lsort [dict keys $touched]] {
    set wire [[dict get $touched $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 966 "ECO: wires of [dict size $touched] nets removed."
  global_route -end_incremental
  set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -droute_end_iter 64 \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt]
  detailed_route {*}$route_args

  # antennas
  # The diodes need free sites, so the fill goes first.
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    if { $round == 0 } {
      remove_fillers
    }
    repair_antennas
    detailed_route {*}$route_args
  }

  # fill and supply
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

proc write_eco { } {
  file mkdir $::env(ECO_RESULTS)
  orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
  orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
  file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
}
