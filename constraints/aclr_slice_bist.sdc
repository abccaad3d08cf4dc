# core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# port budgets
# Every port is registered at the pin. Of the 7.14 ns cycle the top takes
# 4.5 ns for its longest route to a slice pin, which leaves the slice 2.4 ns
# after uncertainty on either side of its pin registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports rst_n]]
set_input_delay {*}$outside -max 4.5 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 4.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# core reset
# rst_n leaves the top's reset synchroniser at the west end of its strip and
# fans out to every flop of the slice. The top keeps 2.5 ns for its route, so
# the slice's own reset tree gets 4.4 ns.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# test controls
# The memory test runs with scan off and the clock gates under their own
# enables. The macros' views have no arcs conditioned on BIST_EN, so the
# BIST ports are timed at the core clock here and in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
