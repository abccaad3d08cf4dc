include = "signoff/aclr_slice.limits.toml"
design = "designs/aclr_slice.json"

[files]
synth = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/1_synth.v"
odb = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/6_final.odb"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
workload = "test=workload"
