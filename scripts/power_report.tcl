foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Every run annotates the same pins, so each overwrites the one before.
foreach entry $::env(ACTIVITY) {
  lassign $entry name file
  set handle [open $file]
  set missing 0
  while { [gets $handle line] >= 0 } {
    lassign $line pin_name density duty
    set pin [sta::find_pin $pin_name]
    if { $pin eq "NULL" || $pin eq "" } {
      # The tree's buffers are named after escaped nets and keep the escapes.
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    }
    if { $pin eq "NULL" || $pin eq "" } {
      incr missing
      continue
    }
    sta::set_power_pin_activity $pin $density $duty
  }
  close $handle
  puts "MISSING $name $missing"
  report_power > $::env(REPORTS)/$::env(LEVEL)_$name.power.rpt
  report_power -format json > $::env(REPORTS)/$::env(LEVEL)_$name.power.json
}
