source [file join [file dirname [info script]] release_fences.tcl]

# slice output buffers
# A slice drives its outputs from small cells, about 4.6 kohm at the slow
# corner in its view, and the register port and the collector stand up to
# 3 mm east of them. Placement estimated such a wire well below its
# extracted load, so repair left slice 2's cfg_ack at 498 fF and 5.2 ns
# from its clock pin. Every output with a load beyond the reach below gets a
# buffer at its pin, which repair then sizes and extends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 100.0
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "aclr_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far [expr { [llength [$net getBTerms]] > 0 }]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lassign [$load getAvgXY] found load_x load_y
        if { abs($load_x - $x) + abs($load_y - $y) > $reach * $dbu } {
          set far 1
        }
      }
    }
    if { !$far } {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name [$inst getName]_output -net_name [$inst getName]_output_net
    incr added
  }
}
utl::info FLW 932 "$added slice outputs get a buffer at their pin."
