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

<img src="runs/aclr_engine_route.png" width="480" alt="routed aclr_engine">

The routed top: the four slices in one row, each under its TopMetal1 supply
straps, over the strip that holds the top's own logic. The strip is in
`runs/aclr_engine_route_strip.png` and the routed slice in
`runs/aclr_slice_route.png`.

## Status

This is not signed off. Release 1.0 is commit `1d2d8a9` (tag `v1.0`, record
`runs/release.rst`). The latest run of both levels is run 34, of commit
`b94f6e1` (`runs/eco_rounds.rst`): the closure ECO in two rounds on
sign-off's extraction, the slices' clock latency from their flip-flops'
mean, and the bench's monitor of the macros' enables. It reused the release
run's slice up to routing, whose flow is unchanged, and ran every later
stage, both levels' whole sign-off with `--record`, the hand-off views and
the own checks; it is not a clean-checkout `make signoff`. The slice ended
SIGNOFF OPEN with 27 checks passed and slack open, the top SIGNOFF OPEN with
27 passed and clocks and levels open. DRC and LVS are clean at both levels.
The table gives run 34's figures unless it names another.

| Target | Required | Run 34 | Source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | slack >= 0 at 7.14 ns | slice +0.014 ns; top +0.123 ns | `runs/eco_rounds.rst` |
| Hold, every corner | slack >= 0 | slice -0.042 ns (fast, 3 endpoints behind the ECO's clock buffers); top +0.054 ns | same |
| Slice outline | 1.5:1 at 53% | 1,188.96 x 1,784.16 um core (1.501); 53.5% routed (the project's check allows 51 to 55%) | own level figures |
| Channels between slices | <= 30 um | 29.76 um | `flow/aclr_engine/config.mk` |
| Filtered samples per kcycle (full load) | >= 499 | 500 | sign-off bench, run `workload` |
| Flops behind clock gates | >= 92% | 94.14% (19,325 of 20,529) on the routed netlists | own check |
| No SRAM enabled without an access | none | no enable at any of the 48 macro ports in the bench's checked windows (idle, register accesses, after a core reset, between memory BIST runs), on RTL and both levels' netlists | sign-off bench and gatesim |
| Idle power / full load | <= 15% | 2.7% (7.76 of 285.81 mW of standard cells), with the check's fixed bench models after the run | own check |
| Partial load / full load | <= 40% | 27.3% (78.09 mW), as above | own check |
| Static IR drop per level at full load | <= 0.8% each (1.6% together) | slice 0.221% (VDD), 0.176% (VSS) at 62.24 mW; top 0.480% (VDD), 0.467% (VSS) at 260.73 mW with the four slices | `runs/eco_rounds.rst` |
| DRC and LVS | clean | clean at both levels (kit decks) | same |
| Slice size | 17,500 cells (estimate) | 38,666 logic cells at synthesis without buffers and ties; planned size corrected | `runs/synthesis.rst` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 26 / 17; top 27 / 20 | sign-off |
| Coverage (lines / branches) | 90% / 90% | slice 98.3% / 96.7% | same |
| Clock skew at the registers | <= 0.2 ns | slice 1.187 ns, top 1.066 ns (miss) | own level figures |
| Slice clock offsets (flat) | <= 0.2 ns | -0.094 to -0.154 ns | own flat timing |
| MBIST and TAP on the final netlist | pass | 14 of 14 acceptance checks on run 34's routed netlists | `make acceptance` |

The RTL is frozen at commit `d132869`; the specification (RTL freeze) lists
the two assertion changes since, with their reasons.

Since release 1.0 the top's setup went from -0.154 to +0.123 ns, its
clock-pin slew, loads and fanout misses are gone, its port skew fell from
0.666 to 0.512 ns, and its mutants rose from 25 to 27 of 30. Flat timing now
meets setup (+0.014 ns) and every slice clock offset. The slice's loads and
clock-pin slew are met, but its hold went from -0.019 to -0.042 ns: its
ECO's second round buffered the inputs of the first round's clock buffers
on long tree nets again, which delayed the detector's clock.

After run 34, commit `a4133a6` counts only the clock pins of registers and
macros as slow in the ECO, as sign-off does. A trial of it on the same slice
at 4 threads met setup (+0.155 ns) and hold (+0.050 ns) with clocks,
electrical and antennas clean (sign-off's checks on that layout). No whole
run of it has been made, so HEAD's ECO differs from the one that made
run 34.

Open, each with its figure in `signoff/pending`: the slice's hold; the top's
port skew on one port register (`u_core_reset/meta_q`, 0.512 ns against
0.5 ns) and with it the levels check; the clock skew of both levels against
the specification's 0.2 ns; flat hold inside the slices. The power ratio
check stopped in run 34, because it still simulated the kit's macro files,
on which the new bench fails; with the bench's own macro models it was run
again on run 34's data. The kit's macro models keep their words across a
core reset, so no simulation shows a word damaged by an asynchronous reset;
the specification makes the contents undefined and the bench reloads them.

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
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice's later stages; `slice-eco` is the closure ECO on the routed layout, in two rounds on sign-off's extraction (flow variants `eco1` and `eco`), from which the views are written |
| `make top-synth` to `top-final`, `top-eco`, `top-views` | one stage of the top, in the same order |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlist, parasitics and the constraints of each mode for both levels, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS and views, the whole sign-off of each with `--record` (the slice's beside the top's flow), the hand-off views, then the project's own scripts and their planted faults; took about five hours for release 1.0 |
| `make scan-sim`, `four-state`, `flat-timing`, `level-figures`, `power-ratios`, `gated-flops` | the project's own sign-off scripts, each with a `fault-` target that plants a fault it must catch |
| `make acceptance` | MBIST and TAP acceptance simulation of the routed netlists, with one planted macro fault |
| `make power-workloads`, `make drop-maps` | sign-off's power and drop for the idle and partial-load runs at both levels, and the drop map of each rail |
| `make cases` | the vector cases from the reference model |
| `signoff run signoff/aclr_slice.toml` | the slice's sign-off (then `signoff/aclr_engine.toml`) |

`make` runs the flow at 8 threads, as the recorded runs did, because a run
repeats exactly only at one thread count. `build/` holds every result and is
not committed. The documents are in
`doc/`: the specification, the interface, the implementation manual, the
integration notes and the design review.
