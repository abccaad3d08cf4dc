include = ["signoff/aclr_engine.limits.toml", "signoff/aclr_engine.common.toml"]
# the patched copy of the RTL and bench (make eco-sources)
design = "build/eco/abort_read_busy/design.json"

[vars]
stage = "6_final"
variant = "abort_read_busy"
# the slice of release 1.4, after its scan chain recovery
# (make slice-scan-order-views)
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
synth = "build/eco/abort_read_busy/synth/results/ihp-sg13g2/aclr_engine/base/1_synth.v"
odb = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/$stage.odb"
gds = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/6_final.gds"

# the start is release 1.4's routed top
[frozen]
start = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/scan_order/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds logic cells in free sites, rewires their nets and removes the two gates of the memory BIST controller and the reset buffer of the register port's answer flops that it leaves unread; every other placed cell, the clock tree and the top's pins stay as released"
except = ["u_mbist_ctrl/_247_", "u_mbist_ctrl/_264_", "u_reg_port/fanout1366"]

# bounds of the ECO, derived in the implementation manual (Functional ECO)
[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
