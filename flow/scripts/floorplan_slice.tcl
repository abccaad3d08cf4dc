# ORFS sources hooks inside a procedure, so the values that the procedures
# below share are made global.
global dbu core_left core_bottom site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

proc macros { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {
    string compare [$a getName] [$b getName]
  }}} $found]
}

proc on_grid { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc place_at { inst x y orientation } {
  global core_left core_bottom site_width row_height
  set x [on_grid $x $core_left $site_width]
  set y [on_grid $y $core_bottom $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Blocks standard cells from a macro's outline grown by the given margins.
proc keep_out { inst west south east north } {
  global dbu
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { [$box xMin] - round($west * $dbu) }] [expr { [$box yMin] - round($south * $dbu) }] \
    [expr { [$box xMax] + round($east * $dbu) }] [expr { [$box yMax] + round($north * $dbu) }]
}

proc width_of { inst } {
  global dbu
  return [expr { [[$inst getMaster] getWidth] / double($dbu) }]
}

proc height_of { inst } {
  global dbu
  return [expr { [[$inst getMaster] getHeight] / double($dbu) }]
}

# macros by kind
set coefficients [macros RM_IHPSG13_1P_256x16_*]
lassign [macros RM_IHPSG13_2P_256x32_*] delay_line0 delay_line1
set trace [macros RM_IHPSG13_1P_256x64_*]
set halo_pins $::env(MACRO_HALO_PINS)
set halo_sides $::env(MACRO_HALO_SIDES)

# north row
place_at $coefficients $core_left [expr { $core_top - [height_of $coefficients] }] R0
place_at $delay_line0 [expr { $core_right - [width_of $delay_line0] }] \
  [expr { $core_top - [height_of $delay_line0] }] R0
keep_out $coefficients 0 $halo_pins $halo_sides \
  [expr { $core_top - [[$coefficients getBBox] yMax] / double($dbu) }]
keep_out $delay_line0 $halo_sides $halo_pins 0 \
  [expr { $core_top - [[$delay_line0 getBBox] yMax] / double($dbu) }]

# middle pair
# The trace macro faces the south band and the mirrored delay line faces the
# filter band. They stand back to back, one row apart, flush with the east edge.
set trace_bottom [expr { $core_bottom + $::env(SOUTH_BAND_HEIGHT) }]
place_at $trace [expr { $core_right - [width_of $trace] }] $trace_bottom R0
set pair_middle [expr { [[$trace getBBox] yMax] / double($dbu) + $row_height }]
place_at $delay_line1 [expr { $core_right - [width_of $delay_line1] }] $pair_middle MX
keep_out $trace $halo_sides $halo_pins 0 $row_height
keep_out $delay_line1 $halo_sides 0 0 $halo_pins

# west strip
set strip [expr { [[$trace getBBox] xMin] / double($dbu) - $halo_sides - $core_left }]
puts "Routing strip west of the middle pair: [format %.1f $strip] um"
if { $strip < 100 } {
  error "the strip west of the middle pair is narrower than 100 um"
}

# pins
# Every pin lies on the south edge, by interface in the order of the data
# flow, with the clock and reset between the gate and configuration groups.
# The scan and test ports come first, below the routing strip, which the
# chains of the filter band follow down to them.
set groups {
  {scan_en test_mode scan_in* scan_out*}
  {smp_*}
  {gate_*}
  {clk rst_n}
  {cfg_*}
  {trc_*}
  {bist_*}
}
set ordered {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    lappend members {*}[lsort -dictionary $matched]
  }
  lappend ordered $members
}

set pin_count [llength [concat {*}$ordered]]
if { $pin_count != [llength [$block getBTerms]] } {
  error "pin groups hold $pin_count of [llength [$block getBTerms]] ports"
}
set group_gap 24.0
set pin_pitch [on_grid [expr { ($core_right - $core_left - 2 * $group_gap \
  - ([llength $groups] - 1) * $group_gap) / $pin_count }] 0 0.48]
set x [on_grid [expr { $core_left + $group_gap }] 0 0.48]
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer Metal4 -location [list $x 0] \
      -pin_size {0.24 1.0} -force_to_die_boundary
    set x [expr { $x + $pin_pitch }]
  }
  set x [expr { $x - $pin_pitch + $group_gap }]
}

# scan flops
# Flops are swapped for their scan twins here, ahead of the power grid,
# because scan_replace crashes on IHP once the grid is built. The chains
# are stitched by location after global placement.
scan_replace
