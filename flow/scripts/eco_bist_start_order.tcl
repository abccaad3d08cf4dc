source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# frozen logic
# The patch holds the memory BIST start in BIST_OPEN while a coefficient
# access is in progress. The frozen netlist decodes "every slice clock on" in
# one and4 whose output feeds only the two nand gates of BIST_OPEN's exit.
# An access is in progress in SLICE_CLOCK or SLICE_WAIT of
# aclr_global_regs, whose one-hot bits 1 and 2 a nor2 already decodes for
# the slice clock requests, while the bus holds a coefficient address
# (cfg_addr[8] low). Each name is checked against its master and pins, so a
# database that differs stops here.
proc frozen_inst { name master } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
    utl::error FLW 960 "ECO: $name is not a $master in the frozen top."
  }
  return $inst
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

set all_on_gate [frozen_inst u_mbist_ctrl/_244_ sg13g2_and4_1]
set open_exit [frozen_inst u_mbist_ctrl/_245_ sg13g2_nand2_1]
set open_stay [frozen_inst u_mbist_ctrl/_256_ sg13g2_nand2b_1]
set waiting_gate [frozen_inst u_global_regs/_0926_ sg13g2_nor2_1]
set address_flop [frozen_inst {u_global_regs/cfg_addr\[8\]$_DFFE_PN0P_} sg13g2_sdfrbpq_2]

set all_on [pin_net $all_on_gate X]
set all_on_loads [lsort [lmap iterm [$all_on getITerms] {
  if { [$iterm isOutputSignal] } { continue }
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]]
if { $all_on_loads ne [list {u_mbist_ctrl/_245_ A} {u_mbist_ctrl/_256_ A_N}] } {
  utl::error FLW 961 "ECO: the all-clocks-on net drives $all_on_loads."
}
set all_on_inputs {}
foreach pin {A B C D} {
  set driver [[[pin_net $all_on_gate $pin] getFirstOutput] getInst]
  lappend all_on_inputs [[pin_net $driver A] getName]
}
if { [lsort $all_on_inputs] ne [list {slice_clock_on\[0\]} {slice_clock_on\[1\]} {slice_clock_on\[2\]} {slice_clock_on\[3\]}] } {
  utl::error FLW 962 "ECO: the and4 reads $all_on_inputs."
}
if { [pin_net $open_exit B] ne [pin_net $open_stay B] } {
  utl::error FLW 963 "ECO: the two BIST_OPEN gates read different state bits."
}
proc source_flop { net } {
  set driver [[$net getFirstOutput] getInst]
  while { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    set driver [[[$driver findITerm A] getNet] getFirstOutput]
    set driver [$driver getInst]
  }
  return [$driver getName]
}
set waiting_inputs [lsort [list [source_flop [pin_net $waiting_gate A]] [source_flop [pin_net $waiting_gate B]]]]
if { $waiting_inputs ne [list {u_global_regs/slice_state\[1\]$_DFF_PN0_} {u_global_regs/slice_state\[2\]$_DFF_PN0_}] } {
  utl::error FLW 967 "ECO: the SLICE_CLOCK or SLICE_WAIT decode reads $waiting_inputs."
}
set not_waiting [pin_net $waiting_gate Y]
set address_bit [pin_net $address_flop Q]

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] 1
}
global_route -start_incremental

# new logic
# coef_access_busy is decoded beside the register flops at the east end of
# the strip and crosses 2.1 mm to the BIST controller, so a buf_8 drives the
# long wire. The BIST_OPEN gates then read the clocks' decode only when no
# coefficient access is in progress. Each new cell takes the nearest run of
# fill cells that is wide enough, and only the fill cells under it are
# removed, so that every other cell keeps its name and place.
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

set busy_gate [add_cell eco_coef_access_busy sg13g2_nor2_1 {*}[centre [list $waiting_gate $address_flop]]]
set busy_driver [add_cell eco_coef_access_busy_drive sg13g2_buf_8 {*}[centre [list $busy_gate]]]
set ready_gate [add_cell eco_bist_start_ready sg13g2_nor2b_1 {*}[centre [list $all_on_gate $open_exit $open_stay]]]

set busy [add_net coef_access_busy]
set busy_strip [add_net coef_access_busy_strip]
set ready [add_net bist_start_ready]

[$busy_gate findITerm A] connect $not_waiting
[$busy_gate findITerm B] connect $address_bit
[$busy_gate findITerm Y] connect $busy
[$busy_driver findITerm A] connect $busy
[$busy_driver findITerm X] connect $busy_strip
[$ready_gate findITerm A] connect $busy_strip
[$ready_gate findITerm B_N] connect $all_on
[$ready_gate findITerm Y] connect $ready
foreach {inst pin} [list $open_exit A $open_stay A_N] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $ready
}
set added [list $busy_gate $busy_driver $ready_gate]
utl::info FLW 964 "ECO: [llength $added] cells added."

# legalise the new cells only
# They stand on free sites already, so the placer is only a check here.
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

# reroute the nets of the new pins
# The nets go in order of name, so that runs repeat.
set touched [dict create]
foreach net [list $not_waiting $address_bit $all_on $busy $busy_strip $ready] {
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
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}

# fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the held path, on estimated wires
estimate_parasitics -global_routing
report_checks -through [get_nets bist_start_ready] -path_delay max -format full_clock_expanded -digits 3
report_checks -through [get_nets bist_start_ready] -path_delay min -digits 3

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS)/6_1_fill.sdc $::env(ECO_RESULTS)/6_final.sdc
