read_db $::env(ODB)
write_verilog $::env(NETLIST)

# parasitics estimated from placement, for a level not routed yet
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
