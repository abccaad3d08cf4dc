# port budgets on the built tree
# With clock_tree_built set, the SDC propagates the clocks and refers every
# port delay to the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# test_mode net
# Repair skips a net under case analysis, which left test_mode and the reset
# bypass behind it unbuffered, with several hundred clock gate enables and up
# to 8 ns of slew. The case is lifted for one repair of slew and fanout.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# repair and legalise
repair_timing_helper
detailed_placement
check_placement
