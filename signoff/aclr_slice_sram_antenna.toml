include = ["signoff/aclr_slice.limits.toml", "signoff/aclr_slice.common.toml"]
design = "designs/aclr_slice.json"

[vars]
stage = "6_final"
variant = "sram_antenna"

[files]
synth = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/base/1_synth.v"
odb = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$variant/$stage.odb"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$variant/6_final.gds"

# the start is release 1.5's slice, after its scan chain recovery
[frozen]
start = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/scan_order/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds an antenna diode beside each SRAM input in free sites and routes those nets again; every placed cell, the clock tree and the slice's pins stay as released"

# bounds of the ECO, derived in the implementation manual (SRAM input diodes)
# the frozen check counts no antenna diode, so the ECO adds no cell that it
# counts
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
max = 1400
