# ACLR engine

The ACLR engine measures the power of up to eight channels of one 35 MS/s
complex baseband stream at once, for the adjacent-channel leakage ratio
measurements of a signal analyzer. Each channel context mixes the stream to
its channel, decimates it in a fifth-order CIC, filters it in a 32-tap paced
polyphase filter and integrates its power into 128 gated time bins. It is
built in IHP SG13G2 for a 140 MHz core clock, in two levels: the partition
`aclr_slice` (two contexts and four SRAM macros), hardened once and placed four
times, under the top `aclr_engine`, which holds sample and gate distribution,
the sweep-gate timer, the slice clock gates, the register port, the result
collector, the JTAG TAP and the memory BIST controller.

<img src="runs/aclr_slice_place.png" width="240" alt="placed aclr_slice">

The placed slice: coefficient and delay-line macros along the north edge, the
filter band below them, the mirrored delay line and the trace macro back to
back on the east side, and the south band with the slice pins.

## Status

This is not signed off. Both levels are synthesised and placed at 7.14 ns.
Clock trees, routing, GDS and a whole sign-off run are the next work.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV | 7.14 ns, slack >= 0 | slice -0.050 ns, top -0.621 ns at placement, ideal clocks | runs 4 and 5 (`runs/runs.rst`) |
| Hold, fast corner | >= 0 | slice 0.007 ns, top 0.000 ns at placement | runs 4 and 5 |
| Slice outline | 1.5:1 at 53% | 1,140 x 1,709 um core (1.499), 52.4% placed | run 4 |
| Channels between slices | <= 30 um | 29.76 um | `flow/aclr_engine/config.mk` |
| Filtered samples per kcycle (full load) | >= 499 | 500.00 | bench run `workload` |
| Flops behind clock gates | >= 92% | 96.4% over the design, at synthesis | `doc/implementation.rst`, Clocking |
| No SRAM enabled without an access | none | wrapper assertions hold in all nine bench runs | bench |
| Slice size | 17,500 cells (estimate) | 38,273 cells; planned size corrected | `runs/synthesis.rst` |
| Top's own size | 9,000 cells (estimate) | about 3,400 cells | `runs/placement.rst` |
| Idle power / full load | <= 15% | not measured yet | needs the routed design |
| Partial load / full load | <= 40% | not measured yet | needs the routed design |
| Static IR drop per level | <= 0.8% at full load | not measured yet | needs the routed design |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 19, slice 26 / 17 | `runs/bench.rst` |
| Coverage (lines / branches) | 90% / 90% | top 98.5% / 97.4%, slice 98.3% / 96.7% | `runs/bench.rst` |

The figures come from commit `d132869` and the runs recorded in `runs/`.

Closed: the specification and review table, the reference model, the whole
RTL of both levels, the testbench with its vector cases, constraints by level
and mode, and the flow through placement of both levels.

Open: clock trees, routing, fill and GDS of both levels; the whole sign-off
run; the project's own sign-off scripts (scan shift simulation, four-state
simulation, flat timing, power ratios); hand-off views; RTL freeze. The kit's
macro models keep their words across a core reset, so no simulation shows a
word damaged by an asynchronous reset; the specification makes the contents
undefined and the bench reloads them.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with pytest runs the model's tests.

## Use

| Command | Does |
|---|---|
| `make check` | the landing checks: model tests and cases, bench, coverage and mutants at both levels, the slice's flow through placement with the floorplan check, and the early sign-off of both levels |
| `make place` | synthesis and placement of the slice, its timing views, then the top |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-abstract` | one stage of the slice, from the saved database of the stage before |
| `make top-synth`, `top-floorplan`, `top-place` | one stage of the top |
| `make cases` | the vector cases from the reference model |
| `signoff run signoff/aclr_slice.toml` | the slice's sign-off (then `signoff/aclr_engine.toml`) |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the implementation manual, the
integration notes and the design review.
