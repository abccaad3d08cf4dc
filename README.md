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

<img src="runs/aclr_slice_route.png" width="240" alt="routed aclr_slice">

The routed slice: coefficient and delay-line macros along the north edge, the
filter band below them, the mirrored delay line and the trace macro back to
back on the east side, and the south band with the slice pins.

## Status

This is not signed off. The slice is routed to GDS and has had one whole
sign-off run (23 checks passed, 6 failed). The top is placed and globally
routed against the routed slice's views, and its detailed routing stopped at
168 markers in one patch of the strip, so it has no GDS and no sign-off run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | slack >= 0 at 7.14 ns | slice -0.234 ns (sign-off); top +0.108 ns at global route | `runs/signoff_slice.rst`, `runs/routing.rst` |
| Hold, fast corner | slack >= 0 | slice -0.058 ns (sign-off); top +0.013 ns at global route | same |
| Slice outline | 1.5:1 at 53% | 1,140 x 1,709 um core (1.499); 52.4% placed, 56.6% routed (missed) | `runs/placement.rst`, `runs/signoff_slice.rst` |
| Channels between slices | <= 30 um | 29.76 um | `flow/aclr_engine/config.mk` |
| Filtered samples per kcycle (full load) | >= 499 | 500.00 | bench run `workload` |
| Flops behind clock gates | >= 92% | 94.1%, counting only gates inside the slices | `runs/own_checks.rst` |
| No SRAM enabled without an access | none | wrapper assertions hold in all nine bench runs | bench |
| Idle power / full load | <= 15% | 9.1% on placed netlists, estimate | `runs/own_checks.rst` |
| Partial load / full load | <= 40% | 31.7% on placed netlists, estimate | `runs/own_checks.rst` |
| Static IR drop per level at full load | <= 0.8% | slice 0.26% (VDD), 0.16% (VSS); top not measured | `runs/signoff_slice.rst` |
| Slice DRC and LVS | clean | clean (kit decks) | `runs/signoff_slice.rst` |
| Slice size | 17,500 cells (estimate) | 38,273 cells at synthesis; planned size corrected | `runs/synthesis.rst` |
| Top's own size | 9,000 cells (estimate) | about 3,400 cells | `runs/placement.rst` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | top 26 / 19, slice 26 / 17 | `runs/bench.rst` |
| Coverage (lines / branches) | 90% / 90% | top 98.5% / 97.4%, slice 98.3% / 96.7% | `runs/bench.rst` |

The slice figures come from commit `cef882c`; the run records in `runs/` name
the state each other figure was measured on. `signoff/pending` lists every
open miss with its figure.

Closed: the specification and review table, the reference model, the whole
RTL of both levels, the testbench with its vector cases, constraints by level
and mode, the flow of both levels through placement, the slice's clock tree,
routing, fill, GDS and views, and the project's own sign-off scripts.

Open: the slice's utilisation of 56.6% against 53%, its setup, hold,
clock-slew and electrical misses and its sign-off record; the top's detailed routing, GDS and whole sign-off; flat
timing and power ratios on routed data; hand-off views; RTL freeze. The kit's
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
| `make slice`, `make top` | each level from placement through clock tree, routing, fill and GDS; the slice also writes its views |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-abstract` | one stage of the slice, from the saved database of the stage before |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-views` | the slice's later stages |
| `make top-synth` to `top-final` | one stage of the top, in the same order |
| `make scan-sim`, `four-state`, `flat-timing`, `level-figures`, `power-ratios`, `gated-flops` | the project's own sign-off scripts, each with a `fault-` target that plants a fault it must catch |
| `make cases` | the vector cases from the reference model |
| `signoff run signoff/aclr_slice.toml` | the slice's sign-off (then `signoff/aclr_engine.toml`) |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the implementation manual, the
integration notes and the design review.
