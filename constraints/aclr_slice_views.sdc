# core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_propagated_clock [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
# The views are written with no driving cell on any port. write_timing_model
# adds the clock port's driver into every arc, and the top's own cells drive
# the slice pins, so their delay is timed there.

# test controls
# test_mode is held low as in the flow, so rst_n reaches only the two flops of
# the slice's reset synchroniser and not, through the scan bypass, every flop.
set_case_analysis 0 [get_ports test_mode]
