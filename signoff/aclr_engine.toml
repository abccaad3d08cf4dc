include = ["signoff/aclr_engine.limits.toml", "signoff/aclr_engine.common.toml"]
design = "design.json"

# stage = "3_place" with variant = "base" judges an earlier database while
# working; the routed layout after the closure ECO is the variant eco
[vars]
stage = "6_final"
variant = "eco"
# the slice that the top was built with, release 1.2.1's after its closure ECO
# (make slice-views); the early check of the placed top reads the placed
# slice's abstracts with -D slice_views=...
slice_views = "build/aclr_slice/views"
slice_variant = "eco"

[[macro]]
name = "aclr_slice"
lef = "$slice_views/aclr_slice.lef"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$slice_variant/6_final.gds"
lib = { slow = "$slice_views/aclr_slice_slow.lib", fast = "$slice_views/aclr_slice_fast.lib", typical = "$slice_views/aclr_slice_typ.lib" }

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
