# ORFS sources hooks inside a procedure, so the procedures below reach the
# block through a global.
global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_CHAIN_OFFSET)
set band [expr { round(30.0 * $dbu) }]

# Ports that the RTL leaves unread have no net yet.
proc port_net { name } {
  global block
  set port [$block findBTerm $name]
  if { [$port getNet] eq "NULL" } {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

# The scan ports carry no logic when the floorplan buffers the ports, so
# each gets its buffer here, placed at its pin. Returns the buffer's output
# net.
proc port_buffer { name net side } {
  global block
  set inst [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_2] "${side}put_[string map {[ _ ] {}} $name]"]
  set buffered [odb::dbNet_create $block "[$inst getName]_net"]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $buffered
  set box [[$block findBTerm $name] getBBox]
  $inst setLocation [$box xMin] [expr { max([$box yMin], [[$block getCoreArea] yMin]) }]
  $inst setPlacementStatus PLACED
  return $buffered
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set step 0 } { $step < 32 } { incr step } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if { $input eq "NULL" } {
      set input [$source findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port $inst] [list $x $y $inst]
  }
}

# chains per domain
# Every domain gets a chain of its own, and the rest go one at a time to the
# domain with the longest chains.
set shares [dict create]
foreach domain [dict keys $domains] {
  dict set shares $domain 1
}
if { [dict size $shares] > $chain_count } {
  error "[dict size $shares] clock domains need more than $chain_count scan chains"
}
for { set spare [expr { $chain_count - [dict size $shares] }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set length 0
  dict for {domain count} $shares {
    set per_chain [expr { [llength [dict get $domains $domain]] / double($count) }]
    if { $per_chain > $length } {
      set longest $domain
      set length $per_chain
    }
  }
  dict incr shares $longest
}

# stitch by location
# Each domain's flops are cut into one part per chain, with equal counts,
# across the core's longer side. Inside a part the chain snakes upward in an
# even number of bands of about 30 um, so that it starts and ends at the west
# side, where the scan pins are. Cut into columns, the slice's chains crossed
# the middle macro pair once per column and ended in the north, and the links
# that had to go round the macros overflowed global routing.
set core [$block getCoreArea]
set long_side [expr { [$core dy] > [$core dx] ? 1 : 0 }]
set scan_enable [port_net scan_en]
set chain $first_chain
dict for {domain count} $shares {
  set flops [lsort -integer -index $long_side [dict get $domains $domain]]
  set per_chain [expr { int(ceil([llength $flops] / double($count))) }]
  for { set column 0 } { $column < $count } { incr column } {
    set part [lrange $flops [expr { $column * $per_chain }] [expr { ($column + 1) * $per_chain - 1 }]]
    set ys [lmap flop $part { lindex $flop 1 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr { [tcl::mathfunc::max {*}$ys] - $bottom + 1 }]
    set rows [expr { 2 * max(1, round($height / (2.0 * $band))) }]
    set row_height [expr { int(ceil($height / double($rows))) }]
    set keyed {}
    foreach flop $part {
      lassign $flop x y inst
      set row [expr { ($y - $bottom) / $row_height }]
      lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
    }
    set order {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $flop 2]
    }

    # A chain must not end on the first stage of a synchroniser, whose output
    # would then reach a port in capture. The last other flop of the chain is
    # moved to its end.
    for { set last [expr { [llength $order] - 1 }] } { $last > 0 } { incr last -1 } {
      if { ![string match *meta_q* [[lindex $order $last] getName]] } {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_buffer "scan_in\[$chain\]" [port_net "scan_in\[$chain\]"] in]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties each scan output low. The tie is removed and the port
    # moved to the last flop of its chain.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect [port_buffer "scan_out\[$chain\]" $previous out]
    if { $tied ne "NULL" } {
      foreach iterm [$tied getITerms] {
        if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
        odb::dbNet_destroy $tied
      }
    }
    puts "Scan chain $chain on $domain: [llength $order] flops,\
      [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
  }
}
