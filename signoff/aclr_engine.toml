include = "signoff/aclr_engine.limits.toml"
design = "design.json"

[files]
synth = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/base/1_synth.v"
odb = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/base/6_final.odb"
gds = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "aclr_slice"
lef = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/aclr_slice.lef"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/6_final.gds"
lib = { slow = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/aclr_slice_slow.lib", fast = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/aclr_slice_fast.lib", typical = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/aclr_slice_typ.lib" }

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

[power]
workload = "test=workload"
