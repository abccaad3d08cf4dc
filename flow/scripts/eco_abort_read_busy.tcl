source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Each cell that the edit reads is checked against its function and pins, so
# a database that differs from release 1.3's top stops here.
proc loads_of { net } {
  lsort [lmap iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_on { inst net } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq $net && ![$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 1024 "ECO: [$inst getName] has no input on [$net getName]."
}

# the instances whose names match, in order of name
proc insts_named { pattern count } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend insts $inst
    }
  }
  if { [llength $insts] != $count } {
    utl::error FLW 1013 "ECO: [llength $insts] instances match $pattern, not $count."
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $insts]
}

proc driver_of { net } {
  set output [$net getFirstOutput]
  if { $output eq "NULL" } {
    utl::error FLW 1010 "ECO: [$net getName] has no driver."
  }
  return [$output getInst]
}

# collector
# The decode of "no trace read" ends in a nand2b whose only load is the
# buffer in front of issue and its inverse. An or2 with the abort command
# there blocks every read in the abort's cycle, for trc_req, trc_addr and
# outstanding alike.
set read_decode [frozen_inst u_collector/_1378_ sg13g2_nand2b_*]
set read_buffer [frozen_inst u_collector/_1379_ sg13g2_buf_*]
set no_read [pin_net $read_decode Y]
if { [loads_of $no_read] ne [list [list u_collector/_1379_ A]] } {
  utl::error FLW 1011 "ECO: the read decode drives [loads_of $no_read]."
}
set abort_reader [frozen_inst u_collector/_1496_ sg13g2_inv_*]
set abort [pin_net $abort_reader A]
if { [source_flop $abort] ne {u_global_regs/abort_command$_DFF_PN0_} } {
  utl::error FLW 1012 "ECO: the collector's abort input comes from [source_flop $abort]."
}

# register port
# The answer registers lose their reset: each RESET_B goes to a tie cell of
# its own beside the flop, as the flow ties the port's other flops.
set answer_flops [insts_named {^u_reg_port/core_(rdata_q\\\[[0-9]+\\\]|err_q)\$_DFFE_PN0P_$} 33]
set answer_resets {}
foreach flop $answer_flops {
  set net [pin_net $flop RESET_B]
  if { [source_flop $net] ne "u_core_reset/_7_" } {
    utl::error FLW 1014 "ECO: [$flop getName] is reset from [source_flop $net]."
  }
  lappend answer_resets $net
}

# the net in front of a chain of buffers and hold delay cells, and the loads
# behind them
proc passes { inst } {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc driven_net { net } {
  set driver [driver_of $net]
  while { [passes $driver] } {
    set net [pin_net $driver A]
    set driver [driver_of $net]
  }
  return $net
}

proc buffered_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [passes $inst] } {
      lappend loads {*}[buffered_loads [pin_net $inst X]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The flag's data passes an inverter and a nand2 of the slice flag and the
# state decode, with hold delay cells anywhere on the way.
proc flag_inputs { flop } {
  set invert [driver_of [driven_net [pin_net $flop D]]]
  set load_gate [driver_of [driven_net [pin_net $invert A]]]
  if { ![string match sg13g2_inv_* [[$invert getMaster] getName]] ||
       ![string match sg13g2_nand2_* [[$load_gate getMaster] getName]] } {
    utl::error FLW 1015 "ECO: [$flop getName] is not loaded through a nand2 and an inverter."
  }
  set state {}
  set slice {}
  foreach pin {A B} {
    set iterm [$load_gate findITerm $pin]
    set source [driver_of [driven_net [$iterm getNet]]]
    if { [$source getName] eq {u_mbist_ctrl/bist_state\[0\]$_DFF_PN1_} } {
      lappend state $iterm
    } else {
      lappend slice $iterm
    }
  }
  if { [llength $state] != 1 } {
    utl::error FLW 1020 "ECO: [$flop getName] reads BIST_IDLE on [llength $state] inputs."
  }
  return [list $load_gate [lindex $slice 0] [lindex $state 0]]
}

# memory BIST controller
# BUSY cleared in BIST_COLLECT with the last flags. It now takes the start in
# BIST_IDLE and clears there, a cycle after the last flags are written:
# busy_next = idle ? start : busy. The nand2 on BUSY reads "not idle" in
# place of the clear decode, and the start's nand3 reads idle twice in place
# of "neither BIST_OPEN nor BIST_GUARD". The clear decode and that state
# decode are then unread and removed.
set busy_flop [frozen_inst {u_mbist_ctrl/bist_busy$_DFFE_PN0P_} sg13g2_sdfrbpq_*]
set busy_gate [frozen_inst u_mbist_ctrl/_268_ sg13g2_nand2_*]
set hold_gate [frozen_inst u_mbist_ctrl/_265_ sg13g2_nand2_*]
set start_gate [frozen_inst u_mbist_ctrl/_267_ sg13g2_nand3_*]
set clear_decode [frozen_inst u_mbist_ctrl/_264_ sg13g2_nand3_*]
set state_decode [frozen_inst u_mbist_ctrl/_247_ sg13g2_nor2_*]
set idle_invert [frozen_inst u_mbist_ctrl/_172_ sg13g2_inv_*]
if { [driver_of [driven_net [pin_net $busy_flop D]]] ne $busy_gate } {
  utl::error FLW 1016 "ECO: BUSY is not loaded from u_mbist_ctrl/_268_."
}
set clear [pin_net $clear_decode Y]
set neither [pin_net $state_decode Y]
if { [lsort -unique [lmap load [loads_of $clear] { lindex $load 0 }]] ne [list u_mbist_ctrl/_265_] } {
  utl::error FLW 1022 "ECO: the clear decode drives [loads_of $clear]."
}
if { [lsort -unique [lmap load [loads_of $neither] { lindex $load 0 }]] ne
     [list u_mbist_ctrl/_248_ u_mbist_ctrl/_264_ u_mbist_ctrl/_267_] } {
  utl::error FLW 1023 "ECO: the BIST_OPEN or BIST_GUARD decode drives [loads_of $neither]."
}
set idle [pin_net $idle_invert Y]
pin_on $start_gate $idle

# The flags' clock gate opened at the start in BIST_IDLE and in BIST_COLLECT,
# and the flags loaded the slice flags behind "not BIST_IDLE". Now the gate
# opens outside BIST_IDLE and BIST_GUARD, and the flags load the slice flags
# behind "not BIST_OPEN", so they clear in BIST_OPEN, after BUSY is set.
# The state is one-hot: bit 0 is BIST_IDLE, stored inverted, bit 1
# BIST_GUARD, bit 2 BIST_OPEN and bit 3 BIST_COLLECT.
set flag_gate [frozen_inst u_mbist_ctrl/_278_ sg13g2_slgcp_*]
set flag_enable [frozen_inst u_mbist_ctrl/_248_ sg13g2_nor2b_*]
if { [pin_net $flag_gate GATE] ne [pin_net $flag_enable Y] } {
  utl::error FLW 1017 "ECO: the flags' clock gate is not enabled by u_mbist_ctrl/_248_."
}
set idle_flop [frozen_inst {u_mbist_ctrl/bist_state\[0\]$_DFF_PN1_} sg13g2_sdfrbpq_*]
set guard_flop [frozen_inst {u_mbist_ctrl/bist_state\[1\]$_DFF_PN0_} sg13g2_sdfrbpq_*]
set open_flop [frozen_inst {u_mbist_ctrl/bist_state\[2\]$_DFF_PN0_} sg13g2_sdfrbpq_*]
set idle_buffer [frozen_inst u_mbist_ctrl/_171_ sg13g2_buf_*]
if { [source_flop [pin_net $idle_buffer X]] ne [$idle_flop getName] } {
  utl::error FLW 1018 "ECO: u_mbist_ctrl/_171_ does not buffer BIST_IDLE."
}
set not_idle [pin_net $idle_buffer X]
set guard [pin_net $guard_flop Q]
set open [pin_net $open_flop Q]

# the nand2 in front of each flag's inverter, and its state input
set flag_flops [insts_named {^u_mbist_ctrl/(done|fail)_flags\\\[[0-9]+\\\]\$_DFFE_PN0P_$} 32]
set state_pins {}
foreach flop $flag_flops {
  lappend state_pins [lindex [flag_inputs $flop] 2]
}

# cells as routed
set routed [routed_cells]
global_route -start_incremental

# no read in the abort's cycle
# Each new cell takes the nearest run of fill cells that is wide enough.
set touched [list $no_read $abort]
set read_block [add_cell eco_abort_read_block sg13g2_or2_1 {*}[centre [list $read_decode $read_buffer]]]
set read_blocked [add_net abort_read_blocked]
[$read_block findITerm A] connect $no_read
[$read_block findITerm B] connect $abort
[$read_block findITerm X] connect $read_blocked
set iterm [$read_buffer findITerm A]
$iterm disconnect
$iterm connect $read_blocked
lappend touched $read_blocked
set added [list $read_block]

# answer flops without reset
foreach flop $answer_flops reset $answer_resets {
  regexp {core_(rdata_q\\\[([0-9]+)\\\]|err_q)} [$flop getName] -> field bit
  set name [expr { $bit eq "" ? "answer_tie_err" : "answer_tie_$bit" }]
  set tie [add_cell eco_$name sg13g2_tiehi {*}[centre [list $flop]]]
  set tie_net [add_net $name]
  [$tie findITerm L_HI] connect $tie_net
  set iterm [$flop findITerm RESET_B]
  $iterm disconnect
  $iterm connect $tie_net
  lappend touched $reset $tie_net
  lappend added $tie
}

# A buffer of the reset tree that fed only answer flops is left unread and
# removed, and so on up the tree.
set removed_nets {}
foreach net [lsort -unique $answer_resets] {
  while { [llength [loads_of $net]] == 0 && [passes [driver_of $net]] } {
    set driver [driver_of $net]
    set input [pin_net $driver A]
    utl::info FLW 1025 "ECO: [$driver getName] removed."
    lappend removed_nets $net
    lappend touched $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# flags' clock gate
foreach {pin net} [list A $guard B_N $not_idle] {
  set iterm [$flag_enable findITerm $pin]
  lappend touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# BUSY takes the start and clears in BIST_IDLE
foreach {inst old new} [list $hold_gate $clear $not_idle $start_gate $neither $idle] {
  set iterm [pin_on $inst $old]
  $iterm disconnect
  $iterm connect $new
  lappend touched $new
}
lappend removed_nets $clear $neither
foreach inst [list $clear_decode $state_decode] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $removed_nets } {
      lappend touched $net
    }
  }
}
foreach inst [list $clear_decode $state_decode] {
  utl::info FLW 1025 "ECO: [$inst getName] removed."
  odb::dbInst_destroy $inst
}
foreach net [list $clear $neither] {
  odb::dbNet_destroy $net
}

# flags' data behind "not BIST_OPEN"
# The flag gates hang on the buffer tree of "not BIST_IDLE". A buffer below
# which there are only flag gates is moved to the new decode as a whole, and
# the flag gates on shared nets get a buffer of their own, at most eight each.
set open_invert [add_cell eco_bist_not_open sg13g2_inv_1 {*}[centre [list $open_flop]]]
set not_open [add_net bist_not_open]
[$open_invert findITerm A] connect $open
[$open_invert findITerm Y] connect $not_open
lappend touched $open $not_open
lappend added $open_invert

proc only_flag_gates { net flag_gates } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [pin_name $iterm] in $flag_gates } {
      continue
    }
    set inst [$iterm getInst]
    if { ![passes $inst] || ![only_flag_gates [pin_net $inst X] $flag_gates] } {
      return 0
    }
  }
  return 1
}

set flag_gates [lmap pin $state_pins { pin_name $pin }]
set moved {}
set loose {}
set nets [list $not_idle]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [pin_name $iterm] in $flag_gates } {
      lappend loose $iterm
    } elseif { [passes $inst] } {
      if { [only_flag_gates [pin_net $inst X] $flag_gates] } {
        lappend moved $iterm
      } else {
        lappend nets [pin_net $inst X]
      }
    }
  }
}
foreach iterm [lsort -command { apply { { a b } { string compare [pin_name $a] [pin_name $b] } } } $moved] {
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $not_open
  utl::info FLW 1021 "ECO: [[$iterm getInst] getName] moved to bist_not_open."
}
set loose [lsort -command { apply { { a b } {
  expr { [[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin] }
} } } $loose]
set groups [expr { ([llength $loose] + 7) / 8 }]
for { set group 0 } { $group < $groups } { incr group } {
  set pins [lrange $loose [expr { $group * [llength $loose] / $groups }] \
    [expr { ($group + 1) * [llength $loose] / $groups - 1 }]]
  set name bist_not_open_$group
  set drive [add_cell eco_$name sg13g2_buf_2 {*}[centre [lmap pin $pins { $pin getInst }]]]
  set net [add_net $name]
  [$drive findITerm A] connect $not_open
  [$drive findITerm X] connect $net
  foreach pin $pins {
    lappend touched [$pin getNet]
    $pin disconnect
    $pin connect $net
  }
  lappend touched $net
  lappend added $drive
}
set reached 0
foreach gate $flag_gates {
  set iterm [[$block findInst [file dirname $gate]] findITerm [file tail $gate]]
  if { [[driver_of [driven_net [$iterm getNet]]] getName] eq "eco_bist_not_open" } {
    incr reached
  }
}
if { $reached != 32 } {
  utl::error FLW 1022 "ECO: $reached of 32 flag gates read bist_not_open."
}
utl::info FLW 964 "ECO: [llength $added] cells added."

set touched [lmap net $touched {
  if { $net in $removed_nets } {
    continue
  }
  set net
}]

# legalise the new cells only
legalise_added $routed

# reroute the nets of the changed pins
route_touched $touched

# the changed paths, on estimated wires
estimate_parasitics -global_routing
foreach net [list abort_read_blocked bist_not_open] {
  report_checks -through [get_nets $net] -path_delay max -format full_clock_expanded -digits 3
  report_checks -through [get_nets $net] -path_delay min -digits 3
}

write_eco
