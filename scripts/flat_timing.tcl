source [file join [file dirname [info script]] pending.tcl]

set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set corners {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C}
set sram_corners {slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C}
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# libraries
# The slice's abstract views are not read: the slice is timed from its own
# netlist and parasitics.
define_corners {*}$corners
foreach corner $corners sram_corner $sram_corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
  foreach sram $srams {
    read_liberty -corner $corner $platform/lib/${sram}_$sram_corner.lib
  }
}

# netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design aclr_engine
set copies [get_cells -quiet u_slice*]
if { [llength $copies] != 4 } {
  puts "FAIL flat timing: [llength $copies] slice copies linked"
  exit 1
}

# parasitics
# CORNER in a path stands for the corner's name. A path without it, such as
# an estimate from placement, serves every corner.
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(ENGINE_SPEF)]
  foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -corner $corner -path $copy [string map [list CORNER $corner] $::env(SLICE_SPEF)]
  }
}

# constraints
set ::clock_tree_built [expr { $::env(CLOCKS) eq "propagated" }]
read_sdc constraints/aclr_engine_$mode.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# slack per corner
# Setup is judged at the slow and typical corners and hold at all three.
foreach corner $corners {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  if { $corner ne "fast_1p32V_m40C" } {
    verdict aclr_engine.flat_setup_$mode\_$corner [expr { $setup >= 0.0 }] \
      [format "worst setup slack %.3f ns, limit 0" [expr { $setup * 1e9 }]]
  }
  verdict aclr_engine.flat_hold_$mode\_$corner [expr { $hold >= 0.0 }] \
    [format "worst hold slack %.3f ns, limit 0" [expr { $hold * 1e9 }]]
}
report_checks -path_delay max -scenes slow_1p08V_125C -format full_clock > $::env(REPORTS)/flat_$mode\_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -format full_clock > $::env(REPORTS)/flat_$mode\_hold.rpt

# slice clock arrival against the top's
# The slice's port budgets allow 0.2 ns between the mean clock arrival at the
# top's registers and at a slice's registers (implementation manual, Slice
# port budgets). Only the functional mode with a built tree measures it.
if { $mode eq "func" && !$::clock_tree_built } {
  puts "info slice clock offsets not measured: ideal clocks"
} elseif { $mode eq "func" } {
  set sums [dict create top 0.0 u_slice0 0.0 u_slice1 0.0 u_slice2 0.0 u_slice3 0.0]
  set counts [dict create top 0 u_slice0 0 u_slice1 0 u_slice2 0 u_slice3 0]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name $pin]
    if { ![string match */CLK $name] || ![dict exists $corners slow_1p08V_125C] } {
      continue
    }
    set group top
    regexp {^(u_slice\d)/} $name -> group
    dict set sums $group [expr { [dict get $sums $group] + 1e9 * [dict get $corners slow_1p08V_125C] }]
    dict incr counts $group
  }
  set top_mean [expr { [dict get $sums top] / max(1, [dict get $counts top]) }]
  foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
    set mean [expr { [dict get $sums $copy] / max(1, [dict get $counts $copy]) }]
    set offset [expr { $mean - $top_mean }]
    verdict aclr_engine.clock_offset_$copy [expr { [dict get $counts $copy] > 0 && abs($offset) <= 0.2 }] \
      [format "mean clock arrival %.3f ns over %d flops against the top's %.3f ns, offset %.3f ns, limit 0.2 ns" \
        $mean [dict get $counts $copy] $top_mean $offset]
  }
}

exit [expr { $failed_figures > 0 }]
