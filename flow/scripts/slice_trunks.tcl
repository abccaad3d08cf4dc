# ORFS sources hooks inside a procedure, so the values that the procedures
# below share are made global.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { iterm } {
  global dbu
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# slices by name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "aclr_slice" } {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $slices]

# slice trunks
# The tree builder skips a net with one sink, so each gated slice clock would
# cross up to 3.8 mm of the strip on the gate's own drive. It is buffered here
# every 400 um along the gate's row and then north to the clock pin, and the
# buffers are kept from repair.
set pitch 400.0
set trunk_buffers {}
foreach slice $slices {
  set pin [$slice findITerm clk]
  set net [$pin getNet]
  set gate [[$net getFirstOutput] getInst]
  lassign [center [$gate findITerm GCLK]] gate_x gate_y
  lassign [center $pin] pin_x pin_y
  set east [expr { $pin_x - $gate_x }]
  set length [expr { $east + ($pin_y - $gate_y) }]
  set stops {}
  for { set distance $pitch } { $distance < $length - 50.0 } { set distance [expr { $distance + $pitch }] } {
    lappend stops $distance
  }
  lappend stops [expr { $length - 8.0 }]
  foreach distance $stops {
    if { $distance <= $east } {
      set location [list [expr { $gate_x + $distance }] $gate_y]
    } else {
      set location [list $pin_x [expr { $gate_y + $distance - $east }]]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
      -location $location -buffer_name [$slice getName]_trunk \
      -net_name [$slice getName]_trunk_clock]
    lappend trunk_buffers [get_full_name $buffer]
  }
  puts [format "Trunk of %s: %.0f um, %d buffers" [$slice getName] $length [llength $stops]]
}
set_dont_touch [get_cells $trunk_buffers]

# slice gates off the tree
# The slice gates stand beside the clock port and are fed by the port itself,
# with delay cells ahead of them once the tree is built (clock_balance_top.tcl).
# They leave the clock net while the tree is built, so that the builder does
# not put them at its leaves. Their enable registers stay on the tree.
set ::root_pins {}
foreach slice $slices {
  set gate [[[[$slice findITerm clk] getNet] getFirstOutput] getInst]
  while { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  lappend ::root_pins [$gate findITerm CLK]
}
set ::root_net [[lindex $::root_pins 0] getNet]
foreach iterm $::root_pins {
  $iterm disconnect
}
puts "[llength $::root_pins] slice gates leave [$::root_net getName] during the tree"
