# clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_propagated_clock [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
# The views are written with no driving cell on any port, because
# write_timing_model adds the clock port's driver into every arc.

# test controls
# The views describe normal operation, with scan and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
