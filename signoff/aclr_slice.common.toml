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

# port budgets
# Every slice input and output is a register at the pin, so the top's
# distribution registers and wires get the budgets below (derived in the
# implementation manual, Slice port budgets).
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.1, 2.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["smp_*", "gate_*", "cfg_*", "trc_*", "bist_*", "scan_*", "test_mode"]
input_ns = [0.1, 4.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the inferred clock gates' test enables join test_mode after synthesis; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/aclr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aclr_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aclr_slice_bist.sdc"]

[power]
workload = "$workload"
