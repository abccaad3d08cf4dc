include = ["signoff/aclr_engine.limits.toml", "signoff/aclr_engine.common.toml"]
# the patched copy of the RTL and bench (make eco-sources)
design = "build/eco/bist_start_order/design.json"

[vars]
stage = "6_final"
variant = "bist_start_order"
# the slice that the top was built with, release 1.3's after its closure ECO
# (make slice-views); the early check of the placed top reads the placed
# slice's abstracts with -D slice_views=...
slice_views = "build/aclr_slice/views"
slice_variant = "eco"

[[macro]]
name = "aclr_slice"
lef = "$slice_views/aclr_slice.lef"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$slice_variant/6_final.gds"
lib = { slow = "$slice_views/aclr_slice_slow.lib", fast = "$slice_views/aclr_slice_fast.lib", typical = "$slice_views/aclr_slice_typ.lib" }

# equivalence against the patched RTL's own synthesis (make eco-synth)
[files]
synth = "build/eco/bist_start_order/synth/results/ihp-sg13g2/aclr_engine/base/1_synth.v"
odb = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/$stage.odb"
gds = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/6_final.gds"

# the frozen top is release 1.2.1's routed layout after its closure ECO
[frozen]
start = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the BIST start order fix adds logic cells in free sites only; every placed cell, the clock tree and the top's pins stay as released"

# bounds of the ECO, derived in the implementation manual (Functional ECO)
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
