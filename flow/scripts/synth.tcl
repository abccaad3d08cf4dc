source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis by module
set extra_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -run :fine
if { $::env(SYNTH_HIERARCHICAL) } {
  keep_hierarchy
}
synth -flatten -run coarse:fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates
# Every register bank with a load enable gets a gate ahead of flop mapping.
# The gate's test enable (SCE) is tied to test_mode after synthesis, because
# the modules below the top have no test_mode port.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
