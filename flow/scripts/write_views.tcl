source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# timing view of the one corner loaded
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# mean clock arrival at the flip-flops, which the top's tree and its ECO
# add to the arrival at the slice's clock pin
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] slice_view_latency.tcl]
set ::clock_tree_built 1
set mean [flop_clock_mean $corner]
set file [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
puts $file [format %.4f $mean]
close $file
utl::info FLW 944 [format "Mean clock arrival at the flip-flops at %s: %.4f ns." $corner $mean]

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
source [file join [file dirname [info script]] pin_antenna.tcl]

# clock latency seen by the top
report_clock_min_period
report_clock_latency -include_internal_latency
