# clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set clock_ports [get_ports {clk reg_clk jtag_tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# samples and trigger
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.2 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -max 3.9 [get_ports trigger]
set_input_delay {*}$core -min 0.0 [get_ports trigger]

# result stream
set_input_delay {*}$core -max 3.2 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 2.9 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid[*]}]

# scan and test ports
# These budgets are the project's own. A chain port of a slice passes the
# top as a wire, and 2.0 ns on each side keeps it inside the slice's 4.5 ns.
# Chains 0 to 17 shift on clk. Chain 18 shifts on jtag_tck and chain 19 on
# reg_clk, and their ports are timed with those clocks below.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains "scan_in\[$chain\]"
}
set_input_delay {*}$core -max 2.0 [get_ports [concat $core_chains scan_en test_mode]]
set_input_delay {*}$core -min 0.0 [get_ports [concat $core_chains scan_en test_mode]]
set core_chains [string map {scan_in scan_out} $core_chains]
set_output_delay {*}$core -max 2.0 [get_ports $core_chains]
set_output_delay {*}$core -min 0.0 [get_ports $core_chains]

# register port
set port [at_mean_arrival reg_clk]
set_input_delay {*}$port -max 10.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port -max 10.0 [get_ports {reg_ack reg_rdata[*] reg_err}]
set_output_delay {*}$port -min 0.0 [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$port -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$port -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$port -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$port -min 0.0 [get_ports {scan_out[19]}]

# JTAG
# jtag_tdo changes on the falling edge of jtag_tck, so its budget counts from
# that edge. jtag_trst_n is released straight into the TAP and timed as an
# ordinary input.
set tap [at_mean_arrival jtag_tck]
set_input_delay {*}$tap -max 25.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tap -min 0.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay {*}$tap -clock_fall -max 25.0 [get_ports jtag_tdo]
set_output_delay {*}$tap -clock_fall -min 0.0 [get_ports jtag_tdo]
set_input_delay {*}$tap -max 2.0 [get_ports {scan_in[18]}]
set_input_delay {*}$tap -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$tap -max 2.0 [get_ports {scan_out[18]}]
set_output_delay {*}$tap -min 0.0 [get_ports {scan_out[18]}]

# asynchronous resets
# rst_n and reg_rst_n are asserted asynchronously and released through
# synchronisers in their own domains. Their input delays give the port
# budgets, and each is bounded to one cycle of its own clock from the port,
# with hold left out, because its release is resampled by the synchroniser.
# The bound keeps the clock latency, since the input delay counts from a
# register on the tree, and it ends at registers, because under case
# analysis the synchroniser's bypass gate would otherwise end it unclocked.
set_input_delay {*}$core -max 3.2 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$port -max 10.0 [get_ports reg_rst_n]
set_input_delay {*}$port -min 0.0 [get_ports reg_rst_n]
set_max_delay 7.14 -from [get_ports rst_n] -to [all_registers]
set_max_delay 20.0 -from [get_ports reg_rst_n] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# TAP reset release
# The falling-edge flops of the TAP (jtag_tdo) hold 0 in Test-Logic-Reset,
# and the TAP leaves that state only at a rising edge after jtag_trst_n is
# released. The release therefore has a full jtag_tck period to reach them,
# not the half period that follows the input delay. The testbench checks
# this at the pins after every release (tap_release_check), and its run
# resets releases the TAP once while jtag_tck is high.
set_multicycle_path -setup 2 -from [get_ports jtag_trst_n] -fall_to [get_clocks jtag_tck]
set_multicycle_path -hold 1 -from [get_ports jtag_trst_n] -fall_to [get_clocks jtag_tck]

# register port crossing
# Requests and their data cross from reg_clk into clk, and the acknowledge
# with its read data crosses back, each behind a two-flop synchroniser. Data
# held stable by the handshake is bounded to one core cycle, so it settles
# before the synchronised control samples it. Hold has no meaning across the
# crossing.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# JTAG crossing
# The MBIST start toggle crosses from jtag_tck into clk and the BIST status
# crosses back, both through synchronisers, bounded to one core cycle for
# the same reason.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# test controls
# scan_en and test_mode are held low in normal operation, which closes the
# scan multiplexers, lets the clock gates follow their enables and puts the
# reset synchronisers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
