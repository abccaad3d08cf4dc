source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# frozen logic
# The patch holds the memory BIST start in BIST_OPEN while a coefficient
# access is in progress. The frozen netlist decodes "every slice clock on" in
# one and4 whose output feeds only the two nand gates of BIST_OPEN's exit.
# An access is in progress in SLICE_CLOCK or SLICE_WAIT of
# aclr_global_regs, whose one-hot bits 1 and 2 a nor2 already decodes for
# the slice clock requests, while the bus holds a coefficient address
# (cfg_addr[8] low). Each name is checked against its master and pins, so a
# database that differs stops here.
set all_on_gate [frozen_inst u_mbist_ctrl/_244_ sg13g2_and4_1]
set open_exit [frozen_inst u_mbist_ctrl/_245_ sg13g2_nand2_1]
set open_stay [frozen_inst u_mbist_ctrl/_256_ sg13g2_nand2b_1]
set waiting_gate [frozen_inst u_global_regs/_0926_ sg13g2_nor2_1]
set address_flop [frozen_inst {u_global_regs/cfg_addr\[8\]$_DFFE_PN0P_} sg13g2_sdfrbpq_2]

set all_on [pin_net $all_on_gate X]
set all_on_loads [lsort [lmap iterm [$all_on getITerms] {
  if { [$iterm isOutputSignal] } { continue }
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]]
if { $all_on_loads ne [list {u_mbist_ctrl/_245_ A} {u_mbist_ctrl/_256_ A_N}] } {
  utl::error FLW 961 "ECO: the all-clocks-on net drives $all_on_loads."
}
set all_on_inputs {}
foreach pin {A B C D} {
  set driver [[[pin_net $all_on_gate $pin] getFirstOutput] getInst]
  lappend all_on_inputs [[pin_net $driver A] getName]
}
if { [lsort $all_on_inputs] ne [list {slice_clock_on\[0\]} {slice_clock_on\[1\]} {slice_clock_on\[2\]} {slice_clock_on\[3\]}] } {
  utl::error FLW 962 "ECO: the and4 reads $all_on_inputs."
}
if { [pin_net $open_exit B] ne [pin_net $open_stay B] } {
  utl::error FLW 963 "ECO: the two BIST_OPEN gates read different state bits."
}
set waiting_inputs [lsort [list [source_flop [pin_net $waiting_gate A]] [source_flop [pin_net $waiting_gate B]]]]
if { $waiting_inputs ne [list {u_global_regs/slice_state\[1\]$_DFF_PN0_} {u_global_regs/slice_state\[2\]$_DFF_PN0_}] } {
  utl::error FLW 967 "ECO: the SLICE_CLOCK or SLICE_WAIT decode reads $waiting_inputs."
}
set not_waiting [pin_net $waiting_gate Y]
set address_bit [pin_net $address_flop Q]

# cells as routed
set routed [routed_cells]
global_route -start_incremental

# new logic
# coef_access_busy is decoded beside the register flops at the east end of
# the strip and crosses 2.1 mm to the BIST controller, so a buf_8 drives the
# long wire. The BIST_OPEN gates then read the clocks' decode only when no
# coefficient access is in progress. Each new cell takes the nearest run of
# fill cells that is wide enough, and only the fill cells under it are
# removed, so that every other cell keeps its name and place.
set busy_gate [add_cell eco_coef_access_busy sg13g2_nor2_1 {*}[centre [list $waiting_gate $address_flop]]]
set busy_driver [add_cell eco_coef_access_busy_drive sg13g2_buf_8 {*}[centre [list $busy_gate]]]
set ready_gate [add_cell eco_bist_start_ready sg13g2_nor2b_1 {*}[centre [list $all_on_gate $open_exit $open_stay]]]

set busy [add_net coef_access_busy]
set busy_strip [add_net coef_access_busy_strip]
set ready [add_net bist_start_ready]

[$busy_gate findITerm A] connect $not_waiting
[$busy_gate findITerm B] connect $address_bit
[$busy_gate findITerm Y] connect $busy
[$busy_driver findITerm A] connect $busy
[$busy_driver findITerm X] connect $busy_strip
[$ready_gate findITerm A] connect $busy_strip
[$ready_gate findITerm B_N] connect $all_on
[$ready_gate findITerm Y] connect $ready
foreach {inst pin} [list $open_exit A $open_stay A_N] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $ready
}
set added [list $busy_gate $busy_driver $ready_gate]
utl::info FLW 964 "ECO: [llength $added] cells added."

# legalise the new cells only
legalise_added $routed

# reroute the nets of the new pins
route_touched [list $not_waiting $address_bit $all_on $busy $busy_strip $ready]

# the held path, on estimated wires
estimate_parasitics -global_routing
report_checks -through [get_nets bist_start_ready] -path_delay max -format full_clock_expanded -digits 3
report_checks -through [get_nets bist_start_ready] -path_delay min -digits 3

write_eco
