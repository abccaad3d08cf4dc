# port budgets on the built tree
# With clock_tree_built set, the SDC propagates the clocks and refers every
# port delay to the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# repair and legalise
repair_timing_helper
detailed_placement
check_placement
