include = ["signoff/aclr_engine.limits.toml", "signoff/aclr_engine.common.toml"]
# release 1.5's patched copy of the RTL and bench (make eco-sources)
design = "build/eco/abort_read_busy/design.json"

# the variant sram_antenna is release 1.5's top (variant abort_read_busy)
# read again with the slice of release 1.6 and streamed with its GDS
[vars]
stage = "6_final"
variant = "sram_antenna"
# the slice with a diode beside each SRAM input (make slice-sram-antenna-views)
slice_views = "build/aclr_slice/views_sram_antenna"
slice_variant = "sram_antenna"

[[macro]]
name = "aclr_slice"
lef = "$slice_views/aclr_slice.lef"
gds = "build/aclr_slice/results/ihp-sg13g2/aclr_slice/$slice_variant/6_final.gds"
lib = { slow = "$slice_views/aclr_slice_slow.lib", fast = "$slice_views/aclr_slice_fast.lib", typical = "$slice_views/aclr_slice_typ.lib" }
report = "build/signoff/aclr_slice_sram_antenna/report.json"

# equivalence against the patched RTL's own synthesis (make eco-synth)
[files]
synth = "build/eco/abort_read_busy/synth/results/ihp-sg13g2/aclr_engine/base/1_synth.v"
odb = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/$stage.odb"
gds = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/$variant/6_final.gds"

# the top's layout is release 1.5's, unchanged; the start is release 1.5's
# database as its ECO wrote it (variant abort_read_busy1), since the
# variant abort_read_busy, read from the same DEF with the same slice
# abstract, equals the final layout
[frozen]
start = "build/aclr_engine/results/ihp-sg13g2/aclr_engine/abort_read_busy1/6_final.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.6 changes only the slice, inside its outline; the top's netlist, placement, clock tree and pins stay as in release 1.5"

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
