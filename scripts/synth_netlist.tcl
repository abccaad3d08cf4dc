# The synthesised netlist for sign-off is written from the database after the
# synthesis hook has tied the inferred clock gates' test enables to test_mode,
# which Yosys's own netlist leaves open.
read_db $::env(RESULTS)/1_synth.odb
write_verilog $::env(RESULTS)/1_synth.v
