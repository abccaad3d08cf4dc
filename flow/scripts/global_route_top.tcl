# layer adjustments
# The strip carries every slice's trace and read data to the collector at its
# east end, and with the slice's adjustments global routing still overflowed
# there after 60 rounds. The top has few cells, so it leaves less of each
# layer free.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

# ORFS sources hooks inside a procedure, so the values that the procedure
# below shares are made global.
global block dbu diode count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode { net x y } {
  global block diode count
  set inst [odb::dbInst_create $block $diode "slice_antenna_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

# diodes at the slice edges
# A long top net ends on a slice input's gate, and a slice output charges the
# gates that it drives. The slice's abstract gives the pins' gate and
# diffusion areas but not the metal inside the slice, so every such net gets a
# diode beside the slice pin or beside each gate, and legalisation then finds
# it a site.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] ne "aclr_slice" } {
    continue
  }
  set slice_bottom [[$slice getBBox] yMin]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { $slice_bottom - 2 * $row_height }]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] ne $slice } {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "Placed $count antenna diodes at the slice edges"

global_connect
detailed_placement
check_placement

# test_mode repair
# Repair skips a net under case analysis, and the diodes above load test_mode
# at every slice, so the case is lifted for one repair of slew and fanout.
# Lifted for the whole stage, it also let timing repair work on the paths
# that test_mode opens.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement
