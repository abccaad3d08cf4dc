include = ["signoff/aclr_engine.limits.toml", "signoff/aclr_engine.common.toml"]
# release 1.3's patched copy of the RTL and bench (make eco-sources)
design = "build/eco/bist_start_order/design.json"

# the variant scan_order is release 1.3's database (variant
# bist_start_order), streamed again with the recovered slice's GDS
[vars]
stage = "6_final"
variant = "scan_order"
# the slice that the top is signed off with, release 1.4's after its scan
# chain recovery (make slice-scan-order-views)
slice_views = "build/aclr_slice/views_scan_order"
slice_variant = "scan_order"

[[macro]]
name = "aclr_slice"
lef = "$slice_views/aclr_slice.lef"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$slice_variant/6_final.gds"
lib = { slow = "$slice_views/aclr_slice_slow.lib", fast = "$slice_views/aclr_slice_fast.lib", typical = "$slice_views/aclr_slice_typ.lib" }
report = "build/signoff/aclr_slice_scan_order/report.json"

# equivalence against the patched RTL's own synthesis (make eco-synth)
[files]
synth = "build/eco/bist_start_order/synth/results/ihp-sg13g2/aclr_engine/base/1_synth.v"
odb = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/$stage.odb"
gds = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/6_final.gds"

# the top's layout is release 1.3's, unchanged
[frozen]
start = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/bist_start_order/6_final.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.4 changes only the slice's scan chains and spare cells inside its outline; the top's netlist, placement, clock tree and pins stay as in release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
