# ORFS sources hooks inside a procedure, so the values that the procedures
# below share are made global.
global block dbu core_left core_bottom site_width row_height die_right slice_bottom slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set die [$block getDieArea]
set die_right [expr { [$die xMax] / double($dbu) }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

proc microns { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc on_grid { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc blockage { left bottom right top } {
  global block dbu
  odb::dbBlockage_create $block [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
}

proc port_pins { pattern } {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER"
         && [$bterm getSigType] ne "GROUND" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# slices in one row
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "aclr_slice" } {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $slices]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_bottom [expr { $core_bottom + $::env(STRIP_HEIGHT) }]
set channel $::env(CHANNEL_WIDTH)
set x $core_left
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $slice_bottom] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set x [expr { $x + $slice_width + $channel }]
}

# empty channels
# The channels between slices carry supply and nothing else, so no cell may
# be placed there. The strip below the slices holds all of the top's logic.
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  blockage [microns [[$left getBBox] xMax]] $slice_bottom [microns [[$right getBBox] xMin]] $core_top
}

# data flow along the strip
# The top's units are fenced in the order of the data flow: sample input,
# timer and distribution under slice 0, TAP and MBIST controller under slice
# 1, and register port, global registers and collector under slices 2 and 3.
# The placer honours only exclusive fences, which leave no room for the port
# buffers and the cells outside the units, so the fences keep clear of the
# west and east pins and of the south pins below each slice's scan pins and
# mid-die. They hold during global placement only and are released before
# repair and legalisation (release_fences.tcl). With the east fence a third of
# the strip long, every slice's read and trace data turned into it at one
# corner, and detailed routing stopped there twice with 168 and 245 Metal2
# and Metal5 shorts. Starting under slice 2, the fence takes slice 2's and
# slice 3's buses where they come down and leaves one corner to slices 0 and 1.
proc strip_region { name from to units } {
  global block dbu core_bottom slice_bottom
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($from * $dbu) }] [expr { round($core_bottom * $dbu) }] \
    [expr { round($to * $dbu) }] [expr { round($slice_bottom * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if { [string match $unit/* [$inst getName]] } {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "Region $name holds $count cells of $units"
}

proc slice_west { index } {
  global slices
  return [microns [[[lindex $slices $index] getBBox] xMin]]
}

set pin_clearance 90.0
set gap 120.0
strip_region west [expr { $core_left + $pin_clearance }] [slice_west 1] \
  {u_core_reset u_clock_control u_sample_dist u_sweep_timer u_gate_dist}
strip_region middle [expr { [slice_west 1] + $gap }] [expr { [slice_west 2] - $gap }] \
  {u_jtag_tap u_mbist_ctrl}
strip_region east [expr { [slice_west 2] + $pin_clearance }] [expr { $core_right - 40 }] \
  {u_port_reset u_reg_port u_global_regs u_collector}

# west pins
# The west and east edges are usable only beside the strip, because the
# slices block every routing layer above it.
proc edge_pins { names side from to layer } {
  global die_right
  set pitch [expr { ($to - $from) / double([llength $names] + 1) }]
  set pitch [on_grid $pitch 0 0.42]
  set position [on_grid [expr { $from + $pitch }] 0 0.42]
  set x [expr { $side eq "west" ? 0 : $die_right }]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size {1.0 0.24} \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

set strip_top [expr { $slice_bottom - 2 * $row_height }]
edge_pins [concat rst_n clk [port_pins s_axis_*] trigger] west $core_bottom $strip_top Metal3

# east pins
edge_pins [concat [port_pins m_axis_*] [port_pins reg_*]] east $core_bottom $strip_top Metal3

# south pins
# Each slice's chains go straight to the ports under its own scan pins. The
# TAP, the test controls and the top's own chains sit mid-die, by the TAP.
set chain 0
foreach slice $slices {
  foreach port {scan_in scan_out} {
    for { set bit 0 } { $bit < 4 } { incr bit } {
      set iterm [$slice findITerm "$port\[$bit\]"]
      set box [$iterm getBBox]
      set x [on_grid [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] 0 0.48]
      place_pin -pin_name "$port\[[expr { $chain + $bit }]\]" -layer Metal2 -location [list $x 0] \
        -pin_size {0.24 1.0} -force_to_die_boundary
    }
  }
  incr chain 4
}
set names [concat [port_pins jtag_*] scan_en test_mode]
for { set bit $chain } { $bit < 20 } { incr bit } {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set x [on_grid [expr { ($core_left + $core_right) / 2.0 - 1.92 * [llength $names] / 2.0 }] 0 0.48]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.24 1.0} \
    -force_to_die_boundary
  set x [expr { $x + 1.92 }]
}

# scan flops
# As in the slice, flops take their scan twins before the power grid exists.
scan_replace
