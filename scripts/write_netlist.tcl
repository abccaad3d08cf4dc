read_db $::env(ODB)
write_verilog $::env(NETLIST)

# netlist for simulation
# The top's clock balancing names a buffer and its output net alike, which
# Verilog allows to sta but not to Icarus. The simulation netlist renames
# such nets, and timing and power keep the first netlist, whose names match
# the parasitics.
if { [info exists ::env(NETLIST_SIM)] && $::env(NETLIST_SIM) ne "" } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "renamed $renamed nets that share an instance's name"

  # Fill cells have no Liberty view, so the simulation netlist leaves them out.
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isFiller] || [string match sg13g2_fill_* [$master getName]] } {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $::env(NETLIST_SIM)
}

# parasitics estimated from placement, for a level not routed yet
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
