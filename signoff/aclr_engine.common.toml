# The top's layout holds four slices, so its deck runs get longer time-outs.
patience = 4

[vars]
# the bench run whose activity gives power and drop; idle and partial load
# are judged with -D workload=test=idle and test=partial
workload = "test=workload"

# kit memories: the kit's functional model with a monitor on each port's
# enables, which the bench reads
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# drivers and loads
# Ports inside the chip are driven by a mid-strength buffer and load one
# cell input and a short route (implementation manual, Drivers and loads).
[[timing.port]]
name = ["clk", "reg_clk", "jtag_tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the inferred clock gates' test enables join test_mode after synthesis; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/aclr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aclr_engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aclr_engine_bist.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through two-stage reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_port.core_ack_q", "u_reg_port.core_idle_q", "u_mbist_ctrl.request_q", "u_mbist_ctrl.ack_q", "u_mbist_ctrl.ready_q", "u_mbist_ctrl.bist_busy", "u_mbist_ctrl.refused_q", "u_mbist_ctrl.done_flags", "u_mbist_ctrl.fail_flags"]
reason = "handshake levels and toggles of the register port and the BIST start, and the BIST status flags, which change only while BUSY is set and are read with it (specification, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_addr_q", "u_reg_port.cross_we_q", "u_reg_port.cross_wdata_q", "u_reg_port.core_rdata_q", "u_reg_port.core_err_q"]
reason = "request words and answers held stable by the four-phase handshake and sampled under its synchronised request or acknowledge"

[power]
workload = "$workload"
# the five taps of each rail on TopMetal2, drawn by supply_taps.tcl
sources.VDD = [["TopMetal2", 814.1, 1973.3], ["TopMetal2", 2442.2, 1973.3], ["TopMetal2", 4070.4, 1973.3], ["TopMetal2", 1221.1, 42.3], ["TopMetal2", 3663.4, 42.3]]
sources.VSS = [["TopMetal2", 814.1, 1944.3], ["TopMetal2", 2442.2, 1944.3], ["TopMetal2", 4070.4, 1944.3], ["TopMetal2", 1221.1, 13.3], ["TopMetal2", 3663.4, 13.3]]
