include = ["signoff/aclr_engine.limits.toml", "signoff/aclr_engine.common.toml"]
design = "design.json"

# stage = "3_place" with variant = "base" judges an earlier database while
# working; the routed layout after the closure ECO is the variant eco
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/base/1_synth.v"
odb = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/$stage.odb"
gds = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/6_final.gds"

# the multicycle from jtag_trst_n to the falling jtag_tck edge rests on
# jtag_tdo holding 0 until the TAP leaves Test-Logic-Reset, which the bench's
# TAP release check watches in the resets run
[[fault]]
patch = "tests/cases/faults/tap_release.patch"
fails = "bench:run/test=resets"
