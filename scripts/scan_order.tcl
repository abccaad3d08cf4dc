set level $::env(LEVEL)
set out $::env(OUT)
file delete $out
if { [catch { read_db $::env(ODB) } message] || [ord::get_db_block] eq "NULL" } {
  puts "FAIL $level.scan_order: $::env(ODB) not read: $message"
  exit 1
}
set block [ord::get_db_block]

proc passes { inst } {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Returns the pins and output ports that a net reaches through buffers and
# delay cells.
proc sinks { net } {
  set found {}
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [passes $inst] } {
        set next [output_net $inst]
        if { $next ne "NULL" } {
          lappend nets $next
        }
      } else {
        lappend found [list pin $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# The kit has no negative-edge flop, so the edge comes from the inverters on
# the clock path alone.
proc edge { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    if { [llength [$net getBTerms]] > 0 } {
      return [expr { $inversions % 2 ? "falling" : "rising" }]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
    } elseif { [$source findITerm GCLK] eq "NULL" && ![passes $source] } {
      break
    }
    set input [$source findITerm CLK]
    if { $input eq "NULL" } {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops
set flops [dict create]
set chain_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    dict set flops [$inst getName] $inst
  }
}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } {
    set chain_count [expr { max($chain_count, $chain + 1) }]
  }
}
if { [dict size $flops] == 0 || $chain_count == 0 } {
  puts "FAIL $level.scan_order: [dict size $flops] scan flops and $chain_count scan inputs in $::env(ODB)"
  exit 1
}

# chains
# A slice's chain j runs from its scan_in[j] to its scan_out[j], which the
# slice's own order file checks, so the trace resumes at scan_out[j].
set rows {}
set visited [dict create]
set failures {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
  set position 0
  set end ""
  while { $net ne "NULL" } {
    set following {}
    set ports {}
    foreach sink [sinks $net] {
      lassign $sink kind inst pin
      if { $kind eq "port" } {
        if { [string match scan_out* $inst] } {
          lappend ports $inst
        }
      } elseif { $pin eq "SCD" && [dict exists $flops [$inst getName]] } {
        lappend following [list flop $inst]
      } elseif { [regexp {^scan_in\[(\d+)\]$} $pin -> inner] && [[$inst getMaster] isBlock] } {
        lappend following [list segment $inst $inner]
      }
    }
    if { [llength $following] + [llength $ports] == 0 } {
      set end "a cut after position $position"
      break
    }
    if { [llength $following] + [llength $ports] > 1 } {
      set names [join [concat $ports [lmap item $following { [lindex $item 1] getName }]] ", "]
      set end "a fork into [string map {\\ ""} $names] after position $position"
      break
    }
    if { [llength $ports] == 1 } {
      set end [lindex $ports 0]
      break
    }
    lassign [lindex $following 0] kind inst inner
    set name [string map {\\ ""} [$inst getName]]
    if { $kind eq "segment" } {
      set name "$name:chain $inner"
    }
    if { [dict exists $visited $name] } {
      set end "a loop back to $name"
      break
    }
    dict set visited $name $chain
    incr position

    # The flop column holds the netlist's name, without the database's
    # escapes. A slice chain is one row, INSTANCE:chain J with edge segment.
    if { $kind eq "flop" } {
      set flop_edge [edge $inst]
      if { $flop_edge eq "" } {
        lappend failures "clock of $name not traced to a port"
      }
      lappend rows [list $chain $position $name $flop_edge]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend rows [list $chain $position $name segment]
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
  }
  if { $end eq "" } {
    set end "an unconnected net after position $position"
  }
  if { $end ne "scan_out\[$chain\]" } {
    lappend failures "chain $chain ends at $end"
  }
  puts "info $level.scan_order_chain_$chain: $position positions, ends at $end"
}

# flops on no chain
set unchained 0
dict for {name inst} $flops {
  set scan_input [$inst findITerm SCD]
  if { [$scan_input getNet] ne "NULL" && ![dict exists $visited [string map {\\ ""} $name]] } {
    incr unchained
    if { $unchained <= 5 } {
      lappend failures "[string map {\\ ""} $name] has its scan input connected and is on no chain"
    }
  }
}
if { $unchained > 5 } {
  lappend failures "[expr { $unchained - 5 }] more flops on no chain"
}
foreach row $rows {
  if { [string first , [lindex $row 2]] >= 0 } {
    lappend failures "[lindex $row 2] holds a comma"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $level.scan_order: $failure"
  }
  exit 1
}
set handle [open $out w]
puts $handle "# generated by scripts/scan_order.tcl from $::env(ODB)"
puts $handle "chain,position,flop,edge"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle
puts "info $level.scan_order: [llength $rows] rows of $chain_count chains, [dict size $flops] scan flops, written to $out"
