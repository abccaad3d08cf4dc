set level $::env(LEVEL)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# parasitics
# Sign-off's extraction (SPEF) where a routed layout has one. Before routing,
# the flow's own estimate from placement or from the global routes
# (PARASITICS = placement or global_routing), on the platform's wires or on
# a clock wire given as ohm and fF per um (CLOCK_WIRE).
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(CLOCK_WIRE)] } {
    lassign $::env(CLOCK_WIRE) ohms femtofarads
    set_wire_rc -clock -resistance [expr { $ohms / 1e3 }] -capacitance [expr { $femtofarads / 1e3 }]
  }
  estimate_parasitics -$::env(PARASITICS)
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc centre { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc area_of { master } {
  global dbu
  return [expr { [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
}

proc signal_terms { master direction } {
  set found {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq $direction } {
      lappend found $mterm
    }
  }
  return $found
}

proc is_clock_gate { master } {
  return [string match sg13g2_*lgcp* [$master getName]]
}

# A cell with one signal input and one output passes the clock on.
proc is_repeater { master } {
  if { [$master isBlock] || [$master isSequential] } {
    return 0
  }
  return [expr { [llength [signal_terms $master INPUT]] == 1
                 && [llength [signal_terms $master OUTPUT]] == 1 }]
}

proc kind_of { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [is_clock_gate $master] } {
    return gate
  }
  set output [lindex [signal_terms $master OUTPUT] 0]
  if { $output ne "" } {
    set net [[$inst findITerm [$output getName]] getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] < 2 } {
      return load
    }
  }
  if { [string match sg13g2_dlygate* $name] || [string match sg13g2_dlyb* $name] } {
    return delay
  }
  if { [string match sg13g2_inv* $name] } {
    return inverter
  }
  if { [string match sg13g2_buf* $name] } {
    return buffer
  }
  return other
}

# gate of each net
# Walks from a net up through repeaters to the clock gate that drives it,
# or to the port for a register with no gate.
set gate_of_net [dict create]
proc gate_of { net } {
  global gate_of_net
  set start $net
  set walked {}
  while { 1 } {
    if { [dict exists $gate_of_net [$net getName]] } {
      set found [dict get $gate_of_net [$net getName]]
      break
    }
    lappend walked [$net getName]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set found ungated
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [is_clock_gate $master] } {
      set found [$inst getName]
      break
    }
    if { ![is_repeater $master] } {
      set found [$inst getName]
      break
    }
    set input [lindex [signal_terms $master INPUT] 0]
    set net [[$inst findITerm [$input getName]] getNet]
  }
  foreach name $walked {
    dict set gate_of_net $name $found
  }
  return $found
}

proc arrival_ns { pin } {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals clk] } {
    return ""
  }
  return [expr { 1e9 * [lindex [dict values [dict get $arrivals clk]] 0] }]
}

proc summary { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  return [format "%7.3f %7.3f %7.3f %5d" [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] $count]
}

# regions
# Slice bands follow the macros as placed: the north row down to the lower
# edge of its macros, the lanes down to the middle pair, the pair's own
# height, and the south band below the trace macro. The top groups its
# registers by the unit that holds them.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { $level eq "aclr_slice" } {
  set north_edge 1e9
  set pair_top 0
  set pair_bottom 1e9
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set bottom [expr { [$box yMin] / $dbu }]
    set top [expr { [$box yMax] / $dbu }]
    if { [string match RM_IHPSG13_1P_256x16_* $master] || ([string match RM_IHPSG13_2P_256x32_* $master]
         && [$inst getOrient] eq "R0") } {
      set north_edge [expr { min($north_edge, $bottom) }]
    } else {
      set pair_top [expr { max($pair_top, $top) }]
      set pair_bottom [expr { min($pair_bottom, $bottom) }]
    }
  }
  puts [format "bounds north %.2f, middle %.2f to %.2f um" $north_edge $pair_bottom $pair_top]
}

proc region_of { inst y } {
  global level north_edge pair_top pair_bottom
  if { $level eq "aclr_slice" } {
    if { $y >= $north_edge } {
      return north
    } elseif { $y > $pair_top } {
      return lanes
    } elseif { $y >= $pair_bottom } {
      return middle
    }
    return south
  }
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] } {
    return slices
  }
  if { [string first / $name] < 0 } {
    return top
  }
  return [lindex [split $name /] 0]
}

# register latencies
set sinks {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set latency [expr { 1e9 * [lindex [dict values $corners] 0] }]
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "flop" }]
  lappend sinks [list [$inst getName] $kind $latency $x $y [gate_of [$iterm getNet]] [region_of $inst $y]]
}
set flop_latencies [lmap sink $sinks { expr { [lindex $sink 1] eq "flop" ? [lindex $sink 2] : [continue] } }]
puts "registers [summary [lmap sink $sinks { lindex $sink 2 }]]"
puts "flops     [summary $flop_latencies]"
puts [format "flop spread %.3f ns" [expr { [tcl::mathfunc::max {*}$flop_latencies] - [tcl::mathfunc::min {*}$flop_latencies] }]]
foreach sink $sinks {
  if { [lindex $sink 1] eq "macro" } {
    puts [format "macro %s %.3f ns at %.1f %.1f, %s" [lindex $sink 0] [lindex $sink 2] [lindex $sink 3] \
      [lindex $sink 4] [lindex $sink 5]]
  }
}

# port registers
# Registers that a data input reaches or that reach an output, as for port
# skew. The reset and the test controls are left out, since they reach
# every flop.
proc register_of { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr { $iterm eq "NULL" ? "" : [[$iterm getInst] getName] }]
}

set controls [get_ports {rst_n test_mode scan_en}]
set inputs [lmap port [all_inputs -no_clocks] { expr { [lsearch -exact $controls $port] < 0 ? $port : [continue] } }]
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [register_of [get_property $path endpoint]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [register_of [get_property $path startpoint]] 1
}
set port_latencies {}
foreach sink $sinks {
  if { [dict exists $port_registers [lindex $sink 0]] } {
    lappend port_latencies [lindex $sink 2]
  }
}
set all_latencies [lmap sink $sinks { lindex $sink 2 }]
set mean [expr { [tcl::mathop::+ {*}$all_latencies] / [llength $all_latencies] }]
puts "port registers [summary $port_latencies]"
puts [format "port skew %.3f ns from the registers' mean of %.3f ns" \
  [expr { max([tcl::mathfunc::max {*}$port_latencies] - $mean, $mean - [tcl::mathfunc::min {*}$port_latencies]) }] $mean]

# clock pin slew
set slews [lmap pin [all_registers -clock_pins] { get_property $pin slew_max }]
puts [format "clock pin slew at most %.0f ps" [expr { 1e3 * [tcl::mathfunc::max {*}$slews] }]]

# by region
set regions [dict create]
foreach sink $sinks {
  dict lappend regions [lindex $sink 6] $sink
}
set ranked {}
dict for {region members} $regions {
  set xs [lmap sink $members { lindex $sink 3 }]
  set ys [lmap sink $members { lindex $sink 4 }]
  set mean [expr { [tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members] }]
  lappend ranked [list $mean [format "region %-22s %s  x %6.0f to %6.0f  y %6.0f to %6.0f" $region \
    [summary [lmap sink $members { lindex $sink 2 }]] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
}
foreach row [lsort -real -decreasing -index 0 $ranked] {
  puts [lindex $row 1]
}

# by tile
set tile [expr { $level eq "aclr_slice" ? 300.0 : 500.0 }]
set tiles [dict create]
foreach sink $sinks {
  set key [list [expr { int([lindex $sink 3] / $tile) }] [expr { int([lindex $sink 4] / $tile) }]]
  dict lappend tiles $key [lindex $sink 2]
}
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $tiles]]] {
  lassign $key column row
  puts [format "tile x %4.0f y %4.0f  %s" [expr { $column * $tile }] [expr { $row * $tile }] [summary [dict get $tiles $key]]]
}

# by gate
# Columns: min, mean, max and count of the group's registers, the gate's own
# clock arrival and place, the centroid of its registers and their region.
set groups [dict create]
foreach sink $sinks {
  dict lappend groups [lindex $sink 5] $sink
}
set ranked {}
dict for {gate members} $groups {
  set latencies [lmap sink $members { lindex $sink 2 }]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  set cx [expr { [tcl::mathop::+ {*}[lmap sink $members { lindex $sink 3 }]] / [llength $members] }]
  set cy [expr { [tcl::mathop::+ {*}[lmap sink $members { lindex $sink 4 }]] / [llength $members] }]
  set counted [dict create]
  foreach sink $members {
    dict incr counted [lindex $sink 6]
  }
  set majority [lindex [lsort -integer -decreasing -stride 2 -index 1 $counted] 0]
  set own "      -"
  set place "     -      -"
  set inst [$block findInst $gate]
  if { $inst ne "NULL" } {
    set pin [get_pins $gate/[expr { [is_clock_gate [$inst getMaster]] ? "CLK" : [[lindex [signal_terms [$inst getMaster] INPUT] 0] getName] }]]
    set own [arrival_ns $pin]
    set own [expr { $own eq "" ? "      -" : [format %7.3f $own] }]
    set place [format "%6.0f %6.0f" {*}[centre $inst]]
  }
  lappend ranked [list $mean [format "gate %-44s %s  own %s at %s  sinks at %6.0f %6.0f  %s" $gate \
    [summary $latencies] $own $place $cx $cy $majority]]
}
puts "gate groups [dict size $groups]"
foreach row [lsort -real -decreasing -index 0 $ranked] {
  puts [lindex $row 1]
}

# clock network cells
# Every cell reached from the clock port through repeaters and gates, by
# kind. A repeater whose output drives nothing is one of the tree builder's
# load cells.
set counts [dict create]
set areas [dict create]
set masters [dict create]
set prefixes [dict create]
set seen [dict create]
set nets [list [[$block findBTerm clk] getNet]]
set clock_nets {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [dict exists $seen [$inst getName]] || [$master isBlock]
         || ([$master isSequential] && ![is_clock_gate $master]) } {
      continue
    }
    if { [string match sg13g2_antenna* [$master getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    set kind [kind_of $inst]
    dict incr counts $kind
    if { ![dict exists $areas $kind] } {
      dict set areas $kind 0.0
    }
    dict set areas $kind [expr { [dict get $areas $kind] + [area_of $master] }]
    dict incr masters "$kind [$master getName]"
    regexp {^[A-Za-z]*} [lindex [split [$inst getName] /] end] prefix
    dict incr prefixes "$kind $prefix"
    foreach mterm [signal_terms $master OUTPUT] {
      set output [[$inst findITerm [$mterm getName]] getNet]
      if { $output ne "NULL" } {
        lappend nets $output
      }
    }
  }
}
set total_area 0.0
dict for {kind count} $counts {
  puts [format "cells %-8s %5d %9.1f um2" $kind $count [dict get $areas $kind]]
  set total_area [expr { $total_area + [dict get $areas $kind] }]
}
puts [format "cells total    %5d %9.1f um2 on %d nets" [tcl::mathop::+ {*}[dict values $counts]] $total_area \
  [llength $clock_nets]]
foreach key [lsort [dict keys $masters]] {
  puts [format "cells by master %-32s %5d" $key [dict get $masters $key]]
}
foreach key [lsort [dict keys $prefixes]] {
  puts [format "cells by name %-34s %5d" $key [dict get $prefixes $key]]
}
set all_gates 0
foreach inst [$block getInsts] {
  if { [is_clock_gate [$inst getMaster]] } {
    incr all_gates
  }
}
puts "clock gates in the block $all_gates"

# slice clock pins
if { $level eq "aclr_engine" } {
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
    if { [[$inst getMaster] getName] ne "aclr_slice" } {
      continue
    }
    lassign [centre $inst] x y
    puts [format "slice %s clk %.3f ns, %s, centre %.0f %.0f" [$inst getName] \
      [arrival_ns [get_pins [$inst getName]/clk]] [gate_of [[$inst findITerm clk] getNet]] $x $y]
  }
}

# The wire comparison needs an extraction.
if { ![info exists ::env(SPEF)] } {
  exit
}

# wire parasitics of long clock nets
# The longest routed clock nets are compared with the platform's clock wire
# figures (set_wire_rc -clock). The extraction leaves pin capacitance out,
# and its slow file scales capacitance by its C_UNIT, which is applied here.
proc layer_lengths { wire } {
  global dbu
  set lengths [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set rect [$shape cget -shape]
      if { [$rect isVia] } {
        continue
      }
      set long [expr { max([$rect getDX], [$rect getDY]) - min([$rect getDX], [$rect getDY]) }]
      dict set lengths [[$shape cget -layer] getName] \
        [expr { ([dict exists $lengths [[$shape cget -layer] getName]] ? [dict get $lengths [[$shape cget -layer] getName]] : 0.0) + $long / $dbu }]
    }
  }
  return $lengths
}

set lengths {}
foreach net $clock_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set layers [layer_lengths $wire]
    lappend lengths [list [string map {\\ {}} [$net getName]] [tcl::mathop::+ 0.0 {*}[dict values $layers]] $layers]
  }
}
set longest [lrange [lsort -real -decreasing -index 1 $lengths] 0 11]
set wanted [dict create]
foreach row $lengths {
  dict set wanted [lindex $row 0] [lindex $row 1]
}
set handle [open $::env(SPEF)]
set names [dict create]
set totals [dict create]
set current ""
set section ""
set in_map 0
set farads 1.0
set ohms 1.0
while { [gets $handle line] >= 0 } {
  if { [string match {\*C_UNIT *} $line] } {
    set farads [expr { [lindex $line 1] * ([lindex $line 2] eq "FF" ? 1e-3 : 1.0) }]
  } elseif { [string match {\*R_UNIT *} $line] } {
    set ohms [expr { [lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1e3 : 1.0) }]
  } elseif { [string match {\*NAME_MAP*} $line] } {
    set in_map 1
  } elseif { $in_map && [string match {\*[0-9]*} $line] } {
    lassign $line index name
    set name [string map {\\ {}} $name]
    if { [dict exists $wanted $name] } {
      dict set names $index $name
    }
  } elseif { [string match {\*D_NET *} $line] } {
    set in_map 0
    lassign $line keyword index capacitance
    set current [expr { [dict exists $names $index] ? [dict get $names $index] : "" }]
    set section ""
    if { $current ne "" } {
      dict set totals $current [list [expr { $capacitance * $farads }] 0.0]
    }
  } elseif { $current ne "" } {
    if { [string match {\*RES*} $line] } {
      set section res
    } elseif { [string match {\*END*} $line] } {
      set current ""
    } elseif { [string match {\**} $line] } {
      set section ""
    } elseif { $section eq "res" && [llength $line] == 4 } {
      lassign [dict get $totals $current] capacitance resistance
      dict set totals $current [list $capacitance [expr { $resistance + [lindex $line 3] * $ohms }]]
    }
  }
}
close $handle

# per-layer and clock wire figures from the platform, kohm and pF per um
set layer_rc [dict create]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if { [regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
    dict set layer_rc $layer [list $r $c]
  } elseif { [regexp {set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $line -> r c] } {
    set clock_rc [list $r $c]
  }
}
close $handle
foreach row $longest {
  lassign $row name length layers
  if { ![dict exists $totals $name] } {
    puts "wire $name not found in the extraction"
    continue
  }
  lassign [dict get $totals $name] capacitance resistance
  if { ![info exists sums] } {
    set sums {0.0 0.0 0.0 0.0 0.0 0.0}
  }
  set layer_r 0.0
  set layer_c 0.0
  dict for {layer part} $layers {
    if { [dict exists $layer_rc $layer] } {
      lassign [dict get $layer_rc $layer] r c
      set layer_r [expr { $layer_r + 1e3 * $r * $part }]
      set layer_c [expr { $layer_c + $c * $part }]
    }
  }
  puts [format "wire %-36s %7.1f um  extracted %7.4f pF %7.1f ohm  layers %7.4f pF %7.1f ohm  clock rc %7.4f pF %7.1f ohm  %s" \
    $name $length $capacitance $resistance $layer_c $layer_r \
    [expr { [lindex $clock_rc 1] * $length }] [expr { 1e3 * [lindex $clock_rc 0] * $length }] \
    [join [dict map {layer part} $layers { format %.0f $part }]]]
  lassign $sums sum_c sum_r sum_layer_c sum_layer_r sum_length
  set sums [list [expr { $sum_c + $capacitance }] [expr { $sum_r + $resistance }] [expr { $sum_layer_c + $layer_c }] \
    [expr { $sum_layer_r + $layer_r }] [expr { $sum_length + $length }]]
}
lassign $sums sum_c sum_r sum_layer_c sum_layer_r sum_length
set network_c 0.0
dict for {name row} $totals {
  set network_c [expr { $network_c + [lindex $row 0] }]
}
set network_pins 0.0
set pin_caps [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if { ![dict exists $pin_caps $key] } {
        set found [get_lib_pins -quiet */$key]
        dict set pin_caps $key [expr { [llength $found] ? [get_property [lindex $found 0] capacitance] : 0.0 }]
      }
      set network_pins [expr { $network_pins + [dict get $pin_caps $key] }]
    }
  }
}
puts [format "network %d nets, %.0f um routed, wire %.2f pF, input pins %.2f pF" [llength $clock_nets] \
  [tcl::mathop::+ 0.0 {*}[lmap row $lengths { lindex $row 1 }]] $network_c $network_pins]
puts [format "wire ratio extracted to layers: capacitance %.2f, resistance %.2f" \
  [expr { $sum_c / $sum_layer_c }] [expr { $sum_r / $sum_layer_r }]]
puts [format "wire ratio extracted to clock rc: capacitance %.2f, resistance %.2f" \
  [expr { $sum_c / ([lindex $clock_rc 1] * $sum_length) }] [expr { $sum_r / (1e3 * [lindex $clock_rc 0] * $sum_length) }]]
puts [format "wire extracted per um: %.4f fF, %.3f ohm over %.0f um" \
  [expr { 1e3 * $sum_c / $sum_length }] [expr { $sum_r / $sum_length }] $sum_length]
