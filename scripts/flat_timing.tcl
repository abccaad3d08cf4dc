source [file join [file dirname [info script]] pending.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS)
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C}

# libraries
# Each session loads one corner. With several corners loaded, the clock
# latencies and slews of one corner leak into the others.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $platform/lib/${sram}_[dict get $sram_corners $corner].lib
}

# netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design aclr_engine
set copies [get_cells -quiet -filter "ref_name == aclr_slice" *]
if { [llength $copies] != 4 } {
  puts "FAIL flat timing: [llength $copies] slice copies linked"
  exit 1
}

# parasitics
# CORNER in a path stands for the corner's name, and a path without it, such
# as an estimate from placement, serves every corner. Every file is read into
# the one default set without -corner, because read_spef -corner starts a new
# set for each file and keeps only the last one read.
set engine_spef [string map [list CORNER $corner] $::env(ENGINE_SPEF)]
set slice_spef [string map [list CORNER $corner] $::env(SLICE_SPEF)]
foreach path [list $engine_spef $slice_spef] {
  if { ![file exists $path] } {
    puts "FAIL flat timing: $path not found"
    exit 1
  }
}
read_spef $engine_spef
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $copy $slice_spef
}

# annotation
# Outputs left open, such as the dummy loads of the clock trees, are listed
# as unannotated drivers and are not counted.
set annotation $reports/flat_${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle
set counts {}
set open_outputs 0
set examples {}
foreach line $lines {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
    dict set counts $kind 0
    continue
  }
  set name [string trim $line]
  if { $name eq "" || [dict size $counts] == 0 } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin ni {NULL {}} && [$pin net] in {NULL {}} } {
    incr open_outputs
    continue
  }
  dict incr counts $kind
  if { [llength $examples] < 3 } {
    lappend examples $name
  }
}
if { ![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"] } {
  puts "FAIL flat timing: no annotation counts in $annotation"
  exit 1
}
set unannotated [dict get $counts unannotated]
set partial [dict get $counts "partially unannotated"]
set text "$unannotated drivers without parasitics and $partial partly without, limit 0 ($open_outputs open outputs not counted)"
if { [llength $examples] > 0 } {
  append text ", for example [join $examples {, }]"
}
verdict aclr_engine.flat_annotated_${mode}_$corner [expr { $unannotated == 0 && $partial == 0 }] $text

# constraints
set ::clock_tree_built [expr { $::env(CLOCKS) eq "propagated" }]
read_sdc constraints/aclr_engine_$mode.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# slack
# Setup is judged at the slow and typical corners and hold at all three.
proc worst { side } {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set found {}
  foreach end $ends {
    set slack [get_property $end slack]
    if { $found eq "" || $slack < [lindex $found 0] } {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

foreach side {max min} check {setup hold} {
  if { $check eq "setup" && [string match fast_* $corner] } {
    continue
  }
  set found [worst $side]
  if { $found eq "" } {
    verdict aclr_engine.flat_${check}_${mode}_$corner 0 "no constrained path found"
    continue
  }
  lassign $found slack from to
  verdict aclr_engine.flat_${check}_${mode}_$corner [expr { $slack >= 0.0 }] \
    [format "worst %s slack %.3f ns, limit 0, from %s to %s" $check $slack $from $to]
  report_checks -path_delay $side -format full_clock -fields {slew capacitance fanout} -group_path_count 5 \
    > $reports/flat_${mode}_${corner}_$check.rpt
}

# slice clock arrival against the top's
# The slice's port budgets allow 0.2 ns between the mean clock arrival at the
# top's registers and at a slice's registers (implementation manual, Slice
# port budgets). Only the functional mode at the slow corner with a built
# tree measures it.
if { $mode eq "func" && $corner eq "slow_1p08V_125C" && !$::clock_tree_built } {
  puts "info slice clock offsets not measured: ideal clocks"
} elseif { $mode eq "func" && $corner eq "slow_1p08V_125C" } {
  set sums [dict create top 0.0 u_slice0 0.0 u_slice1 0.0 u_slice2 0.0 u_slice3 0.0]
  set counts [dict create top 0 u_slice0 0 u_slice1 0 u_slice2 0 u_slice3 0]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name $pin]
    if { ![string match */CLK $name] } {
      continue
    }
    set group top
    regexp {^(u_slice\d)/} $name -> group
    dict set sums $group [expr { [dict get $sums $group] + 1e9 * [lindex [dict values $corners] 0] }]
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
