# Puts a buffer of the given cell ahead of the given clock pins, at their
# centre, and names it and its output net after the name given.
proc buffer_at_centre { pins cell name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2 }]
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu) }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu) }]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
}

# Splits sinks, each a list of pin, x and y in um, into groups of at most
# the given size whose members lie within the given span of the group's
# first sink, west to east.
proc sink_groups { sinks span size } {
  set groups {}
  set group {}
  foreach sink [lsort -real -index 1 $sinks] {
    lassign $sink pin x y
    if { [llength $group] > 0 } {
      lassign [lindex $group 0] first first_x first_y
      if { $x - $first_x > $span || abs($y - $first_y) > $span || [llength $group] >= $size } {
        lappend groups $group
        set group {}
      }
    }
    lappend group $sink
  }
  if { [llength $group] > 0 } {
    lappend groups $group
  }
  return $groups
}
