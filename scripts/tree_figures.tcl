set level aclr_engine
set views $::env(SLICE_VIEWS)
set platform $::env(PLATFORM_DIR)

# corners
define_corners slow fast typ
foreach corner {slow fast typ} kit {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$kit.lib
  read_liberty -corner $corner $views/aclr_slice_$corner.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# parasitics
# PARASITICS is placement (the platform's wire figures), measured (the same
# with the clock wire from run 41's extraction of the top), grt (the global
# routes in GUIDES), grt_scaled (the same with the layer figures scaled as
# run 41's extraction of the top's clock nets read them) or a SPEF.
set parasitics $::env(PARASITICS)
source $platform/setRC.tcl
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "measured" } {
  set_wire_rc -clock -resistance 6.06E-04 -capacitance 1.82E-04
  estimate_parasitics -placement
} elseif { $parasitics eq "grt" } {
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
} elseif { $parasitics eq "grt_scaled" } {
  foreach {layer resistance capacitance} {Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
                                         Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05} {
    set_layer_rc -layer $layer -resistance [expr { 0.42 * $resistance }] -capacitance [expr { 1.09 * $capacitance }]
  }
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# constraints
# MODE is func, as the level figures read them, or flow, the constraints that
# the flow repairs to.
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

proc summary { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  return [format "%7.3f %7.3f %7.3f %5d" [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] $count]
}

proc arrival_at { pin corner } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk $corner] } {
    return ""
  }
  return [expr { 1e9 * [dict get $arrivals clk $corner] }]
}

# register latencies at slow
set flops [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set name [get_full_name $pin]
  if { [string match */CLK $name] } {
    dict set flops $name [expr { 1e9 * [dict get $corners slow] }]
  }
}
set latencies [dict values $flops]
set top_mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
puts "flops     [summary $latencies]"
puts [format "figure skew %.3f ns over %d flops" \
  [expr { [tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] }] [llength $latencies]]

# by unit
set units [dict create]
dict for {name latency} $flops {
  set unit [expr { [string first / $name] < 0 ? "top" : [lindex [split $name /] 0] }]
  dict lappend units $unit $latency
}
foreach unit [lsort [dict keys $units]] {
  puts [format "unit %-16s %s" $unit [summary [dict get $units $unit]]]
}

# slice clock offsets
set handle [open $views/aclr_slice_slow.latency]
set inner [string trim [read $handle]]
close $handle
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin_arrival [arrival_at [get_pins $slice/clk] slow]
  if { $pin_arrival eq "" } {
    puts "figure offset $slice unclocked"
    continue
  }
  puts [format "figure offset %s pin %.3f flops %.3f against top %.3f: %+.3f ns" $slice $pin_arrival \
    [expr { $pin_arrival + $inner }] $top_mean [expr { $pin_arrival + $inner - $top_mean }]]
}

# port registers
# Registers of clk that start or end a path at a port, the registers that the
# port budgets count from.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if { [get_full_name $port] in {clk reg_clk jtag_tck} } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_flops [dict create]
set cells {}
foreach port $inputs {
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend cells [get_full_name [$end pin]]
  }
}
foreach port $outputs {
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    lappend cells [get_full_name [[[$end path] start_path] pin]]
  }
}
foreach cell $cells {
  regsub {/[^/]+$} $cell {} cell
  set name $cell/CLK
  if { [dict exists $flops $name] } {
    dict set port_flops $name [dict get $flops $name]
  }
}
set values [dict values $port_flops]
set port_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
set worst 0.0
set worst_name ""
dict for {name latency} $port_flops {
  if { abs($latency - $port_mean) > $worst } {
    set worst [expr { abs($latency - $port_mean) }]
    set worst_name $name
  }
}
puts [format "figure port skew %.3f ns (%s) about the %d port registers' mean %.3f ns, spread %.3f ns" \
  $worst $worst_name [llength $values] $port_mean [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]

# clock pin slew, worst over the corners
set worst 0.0
set worst_name ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_name [get_full_name $pin]
  }
}
puts [format "figure clock pin slew %.0f ps (%s)" [expr { 1e3 * $worst }] $worst_name]

# slack
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "figure slack %s setup %.3f ns, hold %.3f ns" $corner \
    [expr { 1e9 * [sta::worst_slack_scene $scene max] }] [expr { 1e9 * [sta::worst_slack_scene $scene min] }]]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
  }
}
puts "figure hold buffers $hold_buffers"

# gate groups
# Each register's group is the clock gate found by walking up from its clock
# pin through single-input cells, or the port for an ungated one.
proc group_of { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ungated
    }
    set inst [$driver getInst]
    if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}
set groups [dict create]
dict for {name latency} $flops {
  dict lappend groups [group_of [sta::sta_to_db_pin [get_pins $name]]] $latency
}
set ranked {}
dict for {group values} $groups {
  lappend ranked [list [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] $group [summary $values]]
}
set ranked [lsort -real -index 0 $ranked]
foreach row [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  puts [format "group %-48s %s" [lindex $row 1] [lindex $row 2]]
}

# clock network cells
# Every cell reached from the clock port through single-input cells and
# gates. One whose output drives nothing is a load cell.
set counts [dict create]
set areas [dict create]
set masters [dict create]
set seen [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set gate [string match sg13g2_*lgcp* $name]
    if { [dict exists $seen [$inst getName]] || [$master isBlock] || ([$master isSequential] && !$gate)
         || [string match sg13g2_antenna* $name] } {
      continue
    }
    dict set seen [$inst getName] 1
    set output [$inst findITerm [expr { $gate ? "GCLK" : "X" }]]
    if { $output eq "NULL" } {
      set output [$inst findITerm Y]
    }
    set driven [expr { $output eq "NULL" ? "NULL" : [$output getNet] }]
    if { $gate } {
      set kind gate
    } elseif { $driven eq "NULL" || [llength [$driven getITerms]] < 2 } {
      set kind load
    } elseif { [string match sg13g2_dly* $name] } {
      set kind delay
    } else {
      set kind buffer
    }
    dict incr counts $kind
    set area [expr { [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
    dict set areas $kind [expr { ([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area }]
    dict incr masters "$kind $name"
    if { $driven ne "NULL" } {
      lappend nets $driven
    }
  }
}
set total 0.0
dict for {kind count} $counts {
  puts [format "figure cells %-7s %5d %9.1f um2" $kind $count [dict get $areas $kind]]
  set total [expr { $total + [dict get $areas $kind] }]
}
puts [format "figure cells total %5d %9.1f um2" [tcl::mathop::+ {*}[dict values $counts]] $total]
foreach key [lsort [dict keys $masters]] {
  puts [format "cells %-32s %5d" $key [dict get $masters $key]]
}
