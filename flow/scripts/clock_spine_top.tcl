# slice trunks
source [file join [file dirname [info script]] slice_trunks.tcl]

# ORFS sources hooks inside a procedure, so the values that the procedures
# below share are made global.
global block dbu core_left row_bottom row_height spine_count taps gates_used
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set row_bottom [expr { [$core yMin] / double($dbu) }]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set spine_count 0
set gates_used [dict create]

# clock wire
# Balance on the top's long Metal3 clock nets as run 41's extraction read
# them (0.61 ohm and 0.18 fF per um), since the platform's clock figure put
# the tree about 1 ns slower than sign-off did.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)

proc master { name } {
  return [odb::dbDatabase_findMaster [ord::get_db] $name]
}

proc clock_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Places a new cell of the given master at x, y (um) with its input on the
# given net and its output on a new net, which is returned.
proc repeater { cell name x y input } {
  global block dbu
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_clock]
  [$inst findITerm X] connect $output
  return $output
}

proc row_y { row } {
  global row_bottom row_height
  return [expr { $row_bottom + $row * $row_height }]
}

proc centre_of { iterms } {
  global dbu
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu) }] \
    [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu) }]]
}

proc move_to { inst x y } {
  global dbu
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
}

# Splits clock pins into parts of at most the given size, halving along the
# longer side of their box, so that each part stays compact.
proc split_pins { iterms size } {
  set parts [expr { ([llength $iterms] + $size - 1) / $size }]
  if { $parts <= 1 } {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lmap entry [lsort -integer -index $index [lmap iterm $iterms { concat $iterm [lrange [$iterm getAvgXY] 1 2] }]] {
    lindex $entry 0
  }]
  set first_parts [expr { $parts / 2 }]
  set cut [expr { round([llength $sorted] * double($first_parts) / $parts) }]
  return [concat [split_pins [lrange $sorted 0 $cut-1] $size] [split_pins [lrange $sorted $cut end] $size]]
}

# slice gate drivers
# A sg13g2_buf_16 beside each slice gate drives the trunk's first 410 to
# 430 um. The weak gate follows that load closely, and sign-off extracted
# those nets at 41 to 68 fF where the estimate on the clock wire reads 76 to
# 78 fF, so without the buffer the gates came out 0.03 to 0.16 ns faster
# than the balance took them to be.
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} iterm $::root_pins {
  set output [[$iterm getInst] findITerm GCLK]
  set trunk [$output getNet]
  lassign [centre_of [list $output]] x y
  $output disconnect
  $output connect [clock_net ${slice}_gate_clock]
  set inst [odb::dbInst_create $block [master sg13g2_buf_16] ${slice}_trunk_gate]
  move_to $inst $x $y
  [$inst findITerm A] connect [$output getNet]
  [$inst findITerm X] connect $trunk
}
set_dont_touch [get_cells *_trunk_gate]

# gate stage
# Every register passes the same cells below its tap: a gate, or a stand-in
# buffer where it has none, one gate driver and a leaf of at most eight
# registers. A driver takes at most two leaves, and the gate of a larger
# group is cloned, so that every gate drives exactly one driver. Gate and
# driver stand at the centre of their leaves, and the tap buffers, the
# strongest cells of the stage, carry the wire across the tap's tile. With
# gates and drivers at the tap instead, the drivers' long wires slowed the
# drivers to 0.14 to 0.21 ns and the leaves behind them to 0.12 to 0.18 ns.
#
# Cell delays at slow on the estimated wire, from the trials of this tree:
# sg13g2_slgcp_1 into a driver 0.17 to 0.18 ns, sg13g2_buf_1 into a
# driver 0.12 to 0.14 ns, a sg13g2_buf_4 leaf 0.117 ns with one register and
# 0.174 ns with eight, a sg13g2_buf_8 driver 0.124 ns into one leaf and
# 0.192 ns into eight. So leaves of five or more registers are sg13g2_buf_8,
# and a stand-in drives a sg13g2_buf_16, whose larger input slows it to the
# gate's delay.
proc standin { x y } {
  global spine_count
  set name spine_standin_$spine_count
  incr spine_count
  set inst [odb::dbInst_create [ord::get_db_block] [master sg13g2_buf_1] $name]
  move_to $inst $x $y
  [$inst findITerm X] connect [clock_net ${name}_clock]
  return $inst
}

proc clone_gate { gate name } {
  set clone [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect [clock_net ${name}_clock]
  return $clone
}

proc stage_output { inst } {
  return [$inst findITerm [expr { [is_gate $inst] ? "GCLK" : "X" }]]
}

# Builds leaves and drivers for the given registers below the given gate, or
# below stand-ins where the gate is empty, and returns the stage cells.
proc build_stage { gate flops } {
  global spine_count gates_used
  set leaves {}
  foreach part [split_pins $flops 8] {
    lassign [centre_of $part] x y
    set name spine_leaf_$spine_count
    incr spine_count
    set cell [expr { [llength $part] >= 5 ? "sg13g2_buf_8" : "sg13g2_buf_4" }]
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    move_to $inst $x $y
    set net [clock_net ${name}_clock]
    [$inst findITerm X] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [$inst findITerm A]
  }
  set stages {}
  foreach part [split_pins $leaves 2] {
    lassign [centre_of $part] x y
    if { $gate eq "" } {
      set stage [standin $x $y]
    } elseif { ![dict exists $gates_used $gate] } {
      set stage $gate
      dict set gates_used $gate 1
    } else {
      dict incr gates_used $gate
      set stage [clone_gate $gate [$gate getName]_part[dict get $gates_used $gate]]
    }
    move_to $stage $x $y
    set cell [expr { $gate eq "" ? "sg13g2_buf_16" : "sg13g2_buf_8" }]
    set output [repeater $cell spine_driver_$spine_count $x $y [[stage_output $stage] getNet]]
    incr spine_count
    foreach iterm $part {
      $iterm connect $output
    }
    lappend stages $stage
  }
  return $stages
}

proc stage_input { inst } {
  return [$inst findITerm [expr { [is_gate $inst] ? "CLK" : "A" }]]
}

proc is_gate { inst } {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc clock_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# taps
# Five levels of arms of 1,216, 608, 304, 152 and 76 um from the middle of
# the core give 32 taps, one for each 152 um of the strip.
set arms {1216.0 608.0 304.0 152.0 76.0}
set root_x [expr { ($core_left + $core_right) / 2.0 }]
set taps [list $root_x]
foreach arm $arms {
  set taps [concat {*}[lmap x $taps { list [expr { $x - $arm }] [expr { $x + $arm }] }]]
}
proc nearest_tap { x } {
  global taps
  set best 0
  for { set tap 0 } { $tap < [llength $taps] } { incr tap } {
    if { abs([lindex $taps $tap] - $x) < abs([lindex $taps $best] - $x) } {
      set best $tap
    }
  }
  return $best
}

proc by_tap { iterms } {
  set found [dict create]
  foreach iterm $iterms {
    lassign [centre_of [list $iterm]] x y
    dict lappend found [nearest_tap $x] $iterm
  }
  return $found
}

# groups
# A group is the registers of one gate, or the ungated ones, within one tap's
# 152 um of the strip. A gate whose registers lie at several taps is cloned
# for each. The sample gate of u_clock_control feeds gates and registers along
# the whole strip, so every stage below it gets a copy of it as well.
set root_loads [clock_loads $::root_net]
set groups {}
set sample_groups {}
set ungated {}
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if { ![is_gate $inst] } {
    lappend ungated $iterm
    continue
  }
  set gated [clock_loads [[$inst findITerm GCLK] getNet]]
  if { ![tcl::mathfunc::max 0 {*}[lmap load $gated { is_gate [$load getInst] }]] } {
    dict for {tap flops} [by_tap $gated] {
      lappend groups [list $tap $inst $flops]
    }
    continue
  }
  set sample_gate $inst
  set registers {}
  foreach load $gated {
    if { [is_gate [$load getInst]] } {
      dict for {tap flops} [by_tap [clock_loads [[[$load getInst] findITerm GCLK] getNet]]] {
        lappend sample_groups [list $tap [$load getInst] $flops]
      }
    } else {
      lappend registers $load
    }
  }
  dict for {tap flops} [by_tap $registers] {
    lappend sample_groups [list $tap "" $flops]
  }
}
dict for {tap flops} [by_tap $ungated] {
  lappend groups [list $tap "" $flops]
}

# spine
# Arms longer than 400 um get repeaters at equal distances, the same on both
# arms of a node, and levels sit on rows of their own round the middle of the
# strip. A node that holds a tap in use gets both its arms, so that it sees
# the same load as its peers, and an arm that holds none ends on its buffer,
# whose output is left open. Pruned without that load, the taps' arrivals
# spread over 60 ps. Every spine buffer is a sg13g2_buf_16. As sg13g2_buf_8
# the level 4 nodes took 0.12 to 0.16 ns and the tap buffers 0.11 to 0.16 ns
# with their load, and global routing read the west end's registers about
# 0.1 ns before the rest.
set used [lsort -integer -unique [lmap group [concat $groups $sample_groups] { lindex $group 0 }]]
set base_row 21
set pitch 400.0
set trunk_cell sg13g2_buf_16

set start_x [expr { $core_left + 30.0 }]
set steps [expr { int(ceil(($root_x - $start_x) / $pitch)) }]
set net $::root_net
foreach iterm $root_loads {
  $iterm disconnect
}
for { set step 0 } { $step < $steps } { incr step } {
  set x [expr { $start_x + $step * ($root_x - $start_x) / $steps }]
  set net [repeater $trunk_cell port_trunk_$step $x [row_y $base_row] $net]
}
set net [repeater $trunk_cell spine_trunk_root $root_x [row_y $base_row] $net]

# Each node of level l holds the taps from first to last; its net feeds the
# nodes of level l + 1.
set nodes [list [list $root_x 0 31 $net]]
set tap_inputs [dict create]
for { set level 0 } { $level < [llength $arms] } { incr level } {
  set arm [lindex $arms $level]
  set children {}
  foreach node $nodes {
    lassign $node x first last net
    set middle [expr { ($first + $last + 1) / 2 }]
    foreach side {-1 1} range [list [list $first [expr { $middle - 1 }]] [list $middle $last]] {
      lassign $range from to
      set in_use [llength [lmap tap $used { expr { $tap >= $from && $tap <= $to ? $tap : [continue] } }]]
      set segments [expr { int(ceil($arm / $pitch)) }]
      set arm_net $net
      for { set segment 1 } { $segment <= $segments } { incr segment } {
        if { !$in_use && $segment > 1 } {
          break
        }
        set to_x [expr { $x + $side * $arm * $segment / $segments }]
        set row [expr { $base_row + 2 * ($level + 1) }]
        if { $level == [llength $arms] - 1 && $segment == $segments && $in_use } {
          dict set tap_inputs $from $arm_net
          continue
        }
        if { $level == [llength $arms] - 1 } {
          set row [expr { $base_row + 2 * [llength $arms] }]
        }
        set arm_net [repeater $trunk_cell spine_trunk_${level}_$spine_count $to_x [row_y $row] $arm_net]
        incr spine_count
      }
      if { $in_use && $level < [llength $arms] - 1 } {
        lappend children [list $to_x $from $to $arm_net]
      }

      # An arm without registers below it keeps only its first buffer, with
      # its output left open, so that its node still sees its sibling's load.
      if { !$in_use } {
        odb::dbNet_destroy $arm_net
      }
    }
  }
  set nodes $children
}

# tap buffers and gates
# A tap buffer drives at most two stages. Each stage below the sample gate
# gets a copy of that gate of its own beside it. The copy is slower than a
# tap buffer (0.18 against 0.11 ns at slow), its weak edge slows the gate
# after it by another 0.02 ns, and the copies hung on a node buffer in place
# of the tap buffers left those registers 0.15 ns late. So the copies skip
# two levels of the spine: they hang on a sg13g2_buf_16 of their own beside
# the level 3 node, fed from that node's input. That alone left them 0.1 ns
# early, so a second sg13g2_buf_16 goes ahead of the first.
proc node_buffer { net name } {
  set driver [[$net getFirstOutput] getInst]
  lassign [centre_of [list [$driver findITerm X]]] x y
  return [repeater [[$driver getMaster] getName] $name $x $y [[$driver findITerm A] getNet]]
}

set tap_y [row_y [expr { $base_row + 2 * [llength $arms] }]]
set stages [dict create]
foreach group $groups {
  lassign $group tap gate flops
  foreach stage [build_stage $gate $flops] {
    dict lappend stages $tap [stage_input $stage]
  }
}
set sample_net [[$sample_gate findITerm GCLK] getNet]
foreach iterm [clock_loads $sample_net] {
  $iterm disconnect
}
set clones 0
set sample_nodes [dict create]
foreach group $sample_groups {
  lassign $group tap gate flops
  set node_net [[[[[dict get $tap_inputs $tap] getFirstOutput] getInst] findITerm A] getNet]
  if { ![dict exists $sample_nodes $node_net] } {
    set node [[$node_net getFirstOutput] getInst]
    lassign [centre_of [list [$node findITerm X]]] x y
    set ahead [repeater sg13g2_buf_16 spine_trunk_sample_$spine_count $x $y [[$node findITerm A] getNet]]
    incr spine_count
    dict set sample_nodes $node_net [repeater sg13g2_buf_16 spine_trunk_sample_$spine_count $x $y $ahead]
    incr spine_count
  }
  foreach stage [build_stage $gate $flops] {
    if { $clones == 0 } {
      set clone $sample_gate
    } else {
      set clone [clone_gate $sample_gate [$sample_gate getName]_copy$clones]
    }
    incr clones
    [$clone findITerm CLK] connect [dict get $sample_nodes $node_net]
    [stage_input $stage] connect [[$clone findITerm GCLK] getNet]
    lassign [centre_of [list [stage_input $stage]]] x y
    move_to $clone $x $y
  }
}
utl::info FLW 951 "Clock spine: sample gate [$sample_gate getName] in $clones copies."

dict for {tap inputs} $stages {
  set parent [dict get $tap_inputs $tap]
  foreach part [split_pins $inputs 2] {
    set output [repeater $trunk_cell spine_trunk_tap_$spine_count [lindex $taps $tap] $tap_y $parent]
    incr spine_count
    foreach iterm $part {
      $iterm connect $output
    }
  }
}

# crowded nodes
# Where a node's net would drive more than eight cells, further buffers
# beside the node's own take the rest, eight each. The nets are taken in
# order of name. Sorted as objects they came in order of address, which
# changes from run to run, and so did the new buffers' names.
set node_nets [dict create]
foreach net [concat [dict values $tap_inputs] [dict values $sample_nodes]] {
  dict set node_nets [$net getName] $net
}
foreach net [lmap name [lsort [dict keys $node_nets]] { dict get $node_nets $name }] {
  set loads [clock_loads $net]
  if { [llength $loads] <= 8 } {
    continue
  }
  set parts [split_pins $loads 8]
  foreach part [lrange $parts 1 end] {
    set output [node_buffer $net spine_trunk_node_$spine_count]
    incr spine_count
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
utl::info FLW 952 "Clock spine: [llength $used] of [llength $taps] taps, [llength [concat $groups $sample_groups]] groups."

# spine kept as built
# The first trunk buffer stays free, because the delay cells of the balance
# go in ahead of it. trunk_supplies.tcl connects the supplies of the rest.
set_dont_touch [get_cells -quiet {port_trunk_* spine_trunk_*}]
unset_dont_touch [get_cells port_trunk_0]

# builder
# Only the register and JTAG clocks are left to the builder. With -clk_nets a
# gated net gets a tree only if it is listed, so their gates' nets are too.
set builder_nets {}
foreach port {reg_clk jtag_tck} {
  set nets [list [[$block findBTerm $port] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend builder_nets [$net getName]
    foreach iterm [clock_loads $net] {
      if { [is_gate [$iterm getInst]] } {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets $builder_nets]
