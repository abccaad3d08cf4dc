include = ["signoff/aclr_slice.limits.toml", "signoff/aclr_slice.common.toml"]
design = "designs/aclr_slice.json"

# stage = "3_place" with variant = "base" judges an earlier database while
# working; the routed layout after the closure ECO is the variant eco
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/1_synth.v"
odb = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$variant/$stage.odb"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$variant/6_final.gds"
