# Holds a placed database and the flow's settings to the floorplan and scan
# targets of the specification. Usage:
#   openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
# with LEVEL (aclr_slice or aclr_engine), ODB, CONFIG (the level's config.mk),
# LIMITS (the level's limits file) and optionally PENDING (default
# signoff/pending) and CHAINS_STITCHED (0 for a database before global
# placement) in the environment. Exits 1 on a miss that the pending list
# does not hold.

set level $::env(LEVEL)
set misses {}
set passes 0

proc setting { name } {
  set fh [open $::env(CONFIG)]
  set text [read $fh]
  close $fh
  if { [regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value] } {
    return [string trim $value]
  }
  return ""
}

proc limit { key } {
  set fh [open $::env(LIMITS)]
  set text [read $fh]
  close $fh
  if { [regexp -line "^$key\\s*=\\s*\"?(\[^\"\]*)\"?" $text -> value] } {
    return $value
  }
  error "no $key in $::env(LIMITS)"
}

proc expect { name ok figure } {
  global misses passes level
  if { $ok } {
    puts "pass  $level $name: $figure"
    incr passes
  } else {
    puts "MISS  $level $name: $figure"
    lappend misses $name
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr { [$core xMin] / $dbu }]
set core_right [expr { [$core xMax] / $dbu }]
set core_bottom [expr { [$core yMin] / $dbu }]
set core_top [expr { [$core yMax] / $dbu }]
set core_width [expr { $core_right - $core_left }]
set core_height [expr { $core_top - $core_bottom }]

# routing layers
set top_layer [limit top_layer]
expect routing_layer_setting [expr { [setting MAX_ROUTING_LAYER] eq $top_layer }] \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], limit $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high_pins
      }
    }
  }
}
expect pin_layers [expr { $high_pins == 0 }] "$high_pins signal pin shapes above $top_layer"

# area and utilisation
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { $core_width * $core_height }]
set utilisation [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# The slice's 53% counts the finished layout. Placement comes before the tree
# and repair, which add a few points, so a placed slice may sit up to six
# points below the target and never above it.
if { $level eq "aclr_slice" } {
  set utilisation_floor 47.0
  set utilisation_ceiling 53.0
  expect utilisation [expr { $utilisation >= $utilisation_floor && $utilisation <= $utilisation_ceiling }] \
    [format "%.1f%% of %.0f um2 (allowed %.0f to %.0f)" \
      $utilisation $core_area $utilisation_floor $utilisation_ceiling]
} else {
  puts [format "note  $level utilisation: %.1f%% of %.0f um2, not judged, the top has no target" \
    $utilisation $core_area]
}

# macros inside the core, on the grid, clear of each other
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  expect "macro_legal [$inst getName]" [expr { $inside && $on_grid && [$inst isFixed] }] \
    "inside $inside, on grid $on_grid, status [$inst getPlacementStatus]"
}

# macros clear of each other
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if { $first eq $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      incr overlaps
    }
  }
}
expect macro_overlaps [expr { $overlaps == 0 }] "[expr { $overlaps / 2 }] overlapping macro pairs"

# supplies
# Every cell's supply pins must be on the supply nets, and each net must
# pass the grid check from its pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
expect supply_pins [expr { $unconnected == 0 }] "$unconnected supply pins on no net"
foreach net {VDD VSS} {
  set grid_ok [expr { ![catch { check_power_grid -net $net } message] }]
  expect "power_grid $net" $grid_ok [expr { $grid_ok ? "connected" : $message }]
}

# keep-outs
# Every standard cell must stay clear of each macro's outline grown by its
# halo, so the pin side of each macro is free for its data registers' wires.
# The top sets no halo round its slices; its cells are held to the strip
# further down.
if { $level eq "aclr_slice" } {
  set halo [setting MACRO_HALO_SIDES]
} else {
  set halo 0.0
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr { round($halo * $dbu) }]
    if { [$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin \
      && [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin } {
      incr intruders
    }
  }
}
expect keep_outs [expr { $intruders == 0 }] "$intruders cells within $halo um of a macro"

proc pin_side { bterm } {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$box yMin] == [$die yMin] } { lappend sides south }
    if { [$box yMax] == [$die yMax] } { lappend sides north }
    if { [$box xMin] == [$die xMin] } { lappend sides west }
    if { [$box xMax] == [$die xMax] } { lappend sides east }
  }
  return [lsort -unique $sides]
}

proc check_sides { rules } {
  global block
  foreach rule $rules {
    lassign $rule side patterns
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach pattern $patterns {
        if { [string match $pattern [$bterm getName]] } {
          incr count
          if { [pin_side $bterm] ne $side } {
            lappend wrong [$bterm getName]
          }
          break
        }
      }
    }
    expect "pin_side $side $patterns" [expr { $count > 0 && [llength $wrong] == 0 }] \
      "$count pins, wrong side: [lrange $wrong 0 5]"
  }
}

proc pin_x { name } {
  global block dbu
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    return ""
  }
  set box [$bterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
}

proc macro_of { pattern } {
  global macros
  set found {}
  foreach inst $macros {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

if { $level eq "aclr_slice" } {

  # outline
  set aspect [expr { $core_height / $core_width }]
  expect aspect_ratio [expr { abs($aspect - 1.5) <= 0.015 }] [format "%.3f (%.1f x %.1f um)" $aspect $core_width $core_height]

  # macro placement and orientation
  set coefficients [macro_of RM_IHPSG13_1P_256x16_*]
  lassign [macro_of RM_IHPSG13_2P_256x32_*] delay_line0 delay_line1
  set trace [macro_of RM_IHPSG13_1P_256x64_*]
  expect macro_count [expr { [llength $macros] == 4 }] "[llength $macros] macros"
  set row [expr { 3.78 }]
  set box [$coefficients getBBox]
  expect coefficient_macro [expr { [$coefficients getOrient] eq "R0" \
    && abs([$box xMin] / $dbu - $core_left) < $row && abs([$box yMax] / $dbu - $core_top) < $row }] \
    "[$coefficients getOrient] at ([expr { [$box xMin] / $dbu }], [expr { [$box yMin] / $dbu }])"
  foreach inst [list $delay_line0 $delay_line1 $trace] wanted {R0 MX R0} {
    set box [$inst getBBox]
    expect "east_macro [$inst getName]" [expr { [$inst getOrient] eq $wanted \
      && abs([$box xMax] / $dbu - $core_right) < $row }] \
      "[$inst getOrient], east edge at [expr { [$box xMax] / $dbu }] of $core_right"
  }
  set box0 [$delay_line0 getBBox]
  expect delay_line0_north [expr { abs([$box0 yMax] / $dbu - $core_top) < $row }] "top at [expr { [$box0 yMax] / $dbu }]"
  set middle_south [expr { [[$trace getBBox] yMax] <= [[$delay_line1 getBBox] yMin] }]
  expect middle_pair_order $middle_south "trace macro below the mirrored delay line"

  # routing strip
  set strip_west [expr { min([[$trace getBBox] xMin], [[$delay_line1 getBBox] xMin]) / $dbu - $halo - $core_left }]
  expect routing_strip [expr { $strip_west >= 100.0 }] [format "%.1f um west of the middle pair" $strip_west]

  # pins
  check_sides {{south {*}}}
}

if { $level eq "aclr_engine" } {
  set slices [macro_of aclr_slice]
  expect slice_count [expr { [llength $slices] == 4 }] "[llength $slices] slices"
  set ordered [lsort -real -index 1 [lmap inst $slices { list $inst [[$inst getBBox] xMin] }]]
  for { set index 1 } { $index < [llength $ordered] } { incr index } {
    set west [lindex $ordered [expr { $index - 1 }] 0]
    set east [lindex $ordered $index 0]
    set channel [expr { ([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu }]
    expect "channel $index" [expr { $channel > 0 && $channel <= 30.0 }] \
      [format "%.2f um between %s and %s" $channel [$west getName] [$east getName]]
  }

  # orientation
  foreach item $ordered {
    set inst [lindex $item 0]
    expect "slice_orientation [$inst getName]" [expr { [$inst getOrient] eq "R0" }] \
      "[$inst getOrient], R0 wanted"
  }

  # plain channels
  # Rows stand only in the strip, so a cell above it sits in a channel or on
  # a slice.
  set strip_top [expr { $core_bottom + [setting STRIP_HEIGHT] }]
  set above 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [$inst isPlaced] \
      && [[$inst getBBox] yMax] > round($strip_top * $dbu) } {
      incr above
    }
  }
  expect strip_cells [expr { $above == 0 }] [format "%d cells above the strip's top at %.2f um" $above $strip_top]

  # pins
  check_sides {
    {west {clk rst_n s_axis_* trigger}}
    {east {m_axis_* reg_*}}
    {south {jtag_* scan_* test_mode}}
  }
  set high {}
  foreach bterm [$block getBTerms] {
    if { [lindex [pin_side $bterm] 0] in {west east} && [[$bterm getBBox] yMax] > round($strip_top * $dbu) } {
      lappend high [$bterm getName]
    }
  }
  expect pins_beside_strip [expr { [llength $high] == 0 }] \
    "[llength $high] west and east pins above [format %.2f $strip_top] um: [lrange $high 0 5]"

  # scan ports under their slices
  set wrong {}
  set slice_ports_west 0.0
  set slice_ports_east $core_right
  foreach item $ordered slice {0 1 2 3} {
    set box [[lindex $item 0] getBBox]
    foreach port {scan_in scan_out} {
      for { set bit 0 } { $bit < 4 } { incr bit } {
        set name "$port\[[expr { 4 * $slice + $bit }]\]"
        set x [pin_x $name]
        if { $x eq "" || $x < [$box xMin] / $dbu || $x > [$box xMax] / $dbu } {
          lappend wrong $name
        } elseif { $slice < 2 } {
          set slice_ports_west [expr { max($slice_ports_west, $x) }]
        } else {
          set slice_ports_east [expr { min($slice_ports_east, $x) }]
        }
      }
    }
  }
  expect scan_ports_under_slices [expr { [llength $wrong] == 0 }] \
    "[expr { 32 - [llength $wrong] }] of 32 under their slice, elsewhere: [lrange $wrong 0 5]"

  # The TAP, the test controls and the top's own chains lie mid-die, east of
  # the ports of slices 0 and 1 and west of those of slices 2 and 3.
  set names [list scan_en test_mode]
  foreach bterm [$block getBTerms] {
    if { [string match jtag_* [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  for { set bit 16 } { $bit < 20 } { incr bit } {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set wrong {}
  foreach name $names {
    set x [pin_x $name]
    if { $x eq "" || $x <= $slice_ports_west || $x >= $slice_ports_east } {
      lappend wrong $name
    }
  }
  expect test_ports_middle [expr { [llength $wrong] == 0 }] \
    [format "%d of %d between %.2f and %.2f um, elsewhere: %s" \
      [expr { [llength $names] - [llength $wrong] }] [llength $names] \
      $slice_ports_west $slice_ports_east [lrange $wrong 0 5]]
}

# scan chains
# Traces each chain from its scan_in port through the SCD pins of scan flops
# to a scan_out port. Repair may have put buffers anywhere on the way, so a
# net stands for every net behind it through buffers and delay cells.
proc buffered { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

set chains [setting SCAN_CHAINS]
set first_chain [setting SCAN_CHAIN_OFFSET]
set stitched [expr { ![info exists ::env(CHAINS_STITCHED)] || $::env(CHAINS_STITCHED) }]
set traced {}
set lengths {}
foreach bterm [$block getBTerms] {
  if { !$stitched || ![string match scan_in* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set visited {}
  while { $net ne "NULL" && !$ended } {
    set next "NULL"
    foreach candidate [buffered $net] {
      foreach out_bterm [$candidate getBTerms] {
        if { [string match scan_out* [$out_bterm getName]] } {
          set ended 1
        }
      }
      foreach iterm [$candidate getITerms] {
        set flop [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SCD" && $flop ni $visited } {
          lappend visited $flop
          incr length
          foreach output [$flop getITerms] {
            if { [[$output getMTerm] getName] eq "Q" && [$output getNet] ne "NULL" } {
              set next [$output getNet]
            }
          }
        }
      }
    }
    if { !$ended } {
      set net $next
    }
  }
  if { $ended && $length > 0 } {
    lappend traced [$bterm getName]
    lappend lengths $length
  }
}
set ports {}
for { set chain $first_chain } { $chain < $first_chain + $chains } { incr chain } {
  lappend ports "scan_in\[$chain\]"
}
set skipped {}
if { $stitched } {
  expect scan_chains [expr { [lsort -dictionary $traced] eq $ports }] \
    "[llength $traced] of $chains chains traced, from [join $traced { }], lengths $lengths"
} else {
  puts "skip  $level scan_chains: not traced, because the flow stitches the chains after global\
    placement and CHAINS_STITCHED=0 marks this database as earlier"
  lappend skipped scan_chains
}

# verdict
set open {}
set failing {}
set pending_rows {}
set pending_path signoff/pending
if { [info exists ::env(PENDING)] } {
  set pending_path $::env(PENDING)
}
if { [file exists $pending_path] } {
  set fh [open $pending_path]
  set pending_rows [split [read $fh] "\n"]
  close $fh
}
foreach name $misses {
  set key "$level.floorplan.[lindex $name 0]"
  set listed 0
  foreach row $pending_rows {
    if { [lindex $row 0] eq $key } {
      set listed 1
    }
  }
  if { $listed } {
    lappend open $name
  } else {
    lappend failing $name
  }
}
puts "floorplan $level: $passes passed, [llength $misses] missed, [llength $open] of them pending,\
  skipped: [expr { [llength $skipped] ? [join $skipped {, }] : {none} }]"
if { [llength $failing] > 0 } {
  puts "FAIL: [join $failing {, }]"
  exit 1
}
