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

This is not signed off. Release 1.0 is commit `1d2d8a9` (tag `v1.0`), on
which `make signoff` ran from a clean clone with an empty home folder
(`runs/release.rst`). In that run the slice ended SIGNOFF OPEN with 25 checks
passed and slack, clocks and electrical open, and the top ended SIGNOFF FAIL
with 24 checks passed: its setup missed by 0.154 ns on three endpoints that
the pending list did not hold, and clocks, electrical, mutants and levels
were open. DRC and LVS are clean at both levels. The table gives that run's
figures unless it names another.

| Target | Required | Release 1.0 | Source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | slack >= 0 at 7.14 ns | slice +0.248 ns; top -0.154 ns (MBIST busy flag through the global registers' read multiplexer) | `runs/release.rst` |
| Hold, every corner | slack >= 0 | slice -0.019 ns (one scan link, fast); top +0.049 ns | same |
| Slice outline | 1.5:1 at 53% | 1,188.96 x 1,784.16 um core (1.501); 53.4% routed (the project's check allows 51 to 55%) | own level figures |
| Channels between slices | <= 30 um | 29.76 um | `flow/aclr_engine/config.mk` |
| Filtered samples per kcycle (full load) | >= 499 | 500 | sign-off bench, run `workload` |
| Flops behind clock gates | >= 92% | 94.14% (19,325 of 20,529) on the routed netlists | own check |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run; no bench monitor at the macros' pins (sign-off's bench may not reach inside the design) | `runs/closure.rst` |
| Idle power / full load | <= 15% | 2.6% (7.44 of 283.29 mW of standard cells) | own check |
| Partial load / full load | <= 40% | 27.2% (77.09 mW) | own check |
| Static IR drop per level at full load | <= 0.8% each (1.6% together) | slice 0.216% (VDD), 0.173% (VSS) at 61.87 mW; top 0.477% (VDD), 0.464% (VSS) at 258.5 mW with the four slices; 0.87% together at 1.25 times full load against 2% | `runs/release.rst` |
| DRC and LVS | clean | clean at both levels (kit decks) | same |
| Slice size | 17,500 cells (estimate) | 38,666 logic cells at synthesis without buffers and ties; planned size corrected | `runs/synthesis.rst` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 26 / 17; top 25 / 19 (miss) | same |
| Coverage (lines / branches) | 90% / 90% | slice 98.3% / 96.7% | same |
| Clock skew at the registers | <= 0.2 ns | slice 0.899 ns, top 1.369 ns (miss) | own level figures |
| MBIST and TAP on the final netlist | pass | 14 of 14 acceptance checks on the release's routed netlists, zero-delay cells with 0.1 ns on flop outputs | `make acceptance`, `runs/release.rst` |

The RTL is frozen at commit `d132869`; the specification (RTL freeze) lists
the two assertion changes since, with their reasons.

In the release run the project's flat timing stopped on its first line,
because its count of slice copies also matched the 374 new slice output
buffers (`u_slice0_output...`). The check now counts cells of the slice's
own cell, and run again by hand on the release's data it reads flat setup
-0.154 ns (the top's path) and slice clock offsets of -0.165, -0.206, -0.139
and -0.100 ns against a limit of 0.2 ns.

Since the closure pass the top's setup went from -1.128 ns to -0.154 ns (by
buffers at the slices' outputs and the slice clock balance in the ECO), the
slices' clocks from 0.4 to 0.6 ns late to 0.10 to 0.21 ns early, and the
top's hold is met. Closed: the hand-off SPEF at three corners and the first
clean-checkout `make signoff`.

After the release, commit `7e1141c` extended the closure ECO (early clock
leaves, clock pins grouped by place, fanout splits, drivers over their load
limit, setup by resizing, hold to 0.05 ns). On a trial top routed with the
release's flow it met setup (+0.110 ns) and hold (+0.042 ns) and cleared every
clock and electrical miss; on the release's slice it cleared the clock pin
but left hold -0.053 ns on 17 detector endpoints and one pin at 324.8 fF
(`runs/closure_eco.rst`). No whole run has been made of that commit.

Open, each with its figure in `signoff/pending`: setup and hold as above;
the loads, clock-pin slew, port skew and fanout misses of the release; the
clock skew of both levels against the specification's 0.2 ns; slice 1's
clock offset; the top's mutant figure; the rule that no SRAM is enabled
without an access, which has no check at the macros' pins; and the flat
timing check's planted fault, whose worst path now starts inside a slice.
Sign-off's power and drop for the idle and partial workloads on the
release's layouts are in `runs/release.rst`. The kit's macro models keep their words across a core reset, so no
simulation shows a word damaged by an asynchronous reset; the specification
makes the contents undefined and the bench reloads them.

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
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice's later stages; `slice-eco` is the closure ECO on the routed layout (flow variant `eco`), from which the views are written |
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
