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
back on the east side, and the south band with the slice pins. The routed top
is in `runs/aclr_engine_route.png` and its strip in
`runs/aclr_engine_route_strip.png`.

## Status

This is not signed off. Both levels are routed to GDS, and each has had a
whole sign-off run on its layout (`signoff run` with `--record`, all three
modes at the slow, typical and fast corners). The slice ends with setup met
and a few small misses open. The top's first routed layout misses setup by
2.56 ns and hold by 0.52 ns, breaks slew and load limits on its long strip
nets and drops 2.4% of its supply under slice 3. Seven of the top's checks
stopped on net names in its netlist and were judged on a copy with those nets
renamed (`runs/signoff_top.rst`). Figures come from the runs that
`runs/runs.rst` lists, made with the flow of commit `e25736b`,
except that the routed top predates that commit's renaming of the top's
clock-balance nets.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | slack >= 0 at 7.14 ns | slice +0.106 ns; top -2.563 ns (register port to global registers, long strip wires) | `runs/aclr_slice_signoff.txt`, `runs/signoff_top.rst` |
| Hold, fast corner | slack >= 0 | slice -0.042 ns on one scan link; top -0.413 ns (-0.517 ns at slow), slice BIST flags into the MBIST controller | same |
| Slice outline | 1.5:1 at 53% | 1,188.96 x 1,784.16 um core (1.501); 48.1% placed, 53.5% routed (the project's check allows 51 to 55%) | `runs/second_pass.rst` |
| Channels between slices | <= 30 um | 29.76 um | `flow/aclr_engine/config.mk` |
| Filtered samples per kcycle (full load) | >= 499 | 500.00 | sign-off bench, run `workload` |
| Flops behind clock gates | >= 92% | 94.14% on the routed netlists | `runs/own_checks.rst` |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run; they do not compare the read enable with the requests (mutant 16) | `runs/bench.rst` |
| Idle power / full load | <= 15% | 17.6% on the routed design (missed; the slices' clock trees are counted at full rate, see the record) | `runs/own_checks.rst` |
| Partial load / full load | <= 40% | 38.3% on the routed design | `runs/own_checks.rst` |
| Static IR drop per level at full load | <= 0.8% each (1.6% together) | slice 0.25% (VDD), 0.16% (VSS); top 2.42% (VDD), 2.40% (VSS) under slice 3 (missed) | `runs/aclr_slice_signoff.txt`, `runs/signoff_top.rst` |
| DRC and LVS | clean | clean at both levels (kit decks) | same |
| Slice size | 17,500 cells (estimate) | 38,665 cells at synthesis without buffers and ties; planned size corrected | `runs/synthesis.rst` |
| Top's own size | 9,000 cells (estimate) | 3,509 cells at synthesis without buffers and ties, 6,512 routed | `runs/aclr_engine_signoff.txt` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 26 / 17; top 25 / 19 (miss) | `runs/bench.rst` |
| Coverage (lines / branches) | 90% / 90% | slice 98.3% / 96.7%; top 98.5% / 97.4% | sign-off runs |

The RTL is frozen at commit `d132869` (specification, RTL freeze).

Closed: the specification and review table, the reference model, the whole
RTL of both levels, the testbench with its vector cases, constraints by level
and mode, the flow of both levels to GDS and views, the slice's whole
sign-off with its record in `runs/signoff.csv`, the top's first whole
sign-off, the project's own sign-off scripts on routed data, `make signoff`
and `make handoff`.

Open, each with its figure in `signoff/pending`: the slice's one hold link,
two clock-pin slews and five pins over slew or load limits; the top's setup,
hold, slew and load, clock slew, antennas, IR drop, the net names that stopped
seven checks, and a filter assertion that fires in gate simulation from a
random power-up state before the top's reset reaches the slices; the top's
mutant figure (25 of 30); the clock skew of both levels, flat hold, the
clock offsets of slices 2 and 3 and the idle power ratio. The flat setup figure does not show the top's
own worst path and is not trusted until that is explained. A closure ECO on
the routed slice was tried and stopped in the router. The kit's macro models keep
their words across a core reset, so no simulation shows a word damaged by an
asynchronous reset; the specification makes the contents undefined and the
bench reloads them.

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
| `make slice`, `make top` | each level from placement through clock tree, routing, fill, GDS and its timing views |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-abstract` | one stage of the slice, from the saved database of the stage before |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-views` | the slice's later stages |
| `make top-synth` to `top-final`, `top-views` | one stage of the top, in the same order |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlist, parasitics and the constraints of each mode for both levels, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS and views, the whole sign-off of each with `--record`, then the project's own scripts and their planted faults; takes hours |
| `make scan-sim`, `four-state`, `flat-timing`, `level-figures`, `power-ratios`, `gated-flops` | the project's own sign-off scripts, each with a `fault-` target that plants a fault it must catch |
| `make cases` | the vector cases from the reference model |
| `signoff run signoff/aclr_slice.toml` | the slice's sign-off (then `signoff/aclr_engine.toml`) |

`make` runs the flow at 8 threads, as the recorded runs did, because a run
repeats exactly only at one thread count. `build/` holds every result and is
not committed. The documents are in
`doc/`: the specification, the interface, the implementation manual, the
integration notes and the design review.
