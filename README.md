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

Releases, each with its commit (a clone carries no tags):

| Release | Tag | Commit | Record |
|---|---|---|---|
| 1.0 | `v1.0` | `1d2d8a9` | `runs/release.rst` (top failed sign-off) |
| 1.1 | `v1.1` | `973c27d` | `runs/release_1_1.rst`, run 42 of `8b51c47` |
| 1.2 | `v1.2` | `a381e2b` (flow; the tag is on the records commit that follows it) | `runs/release_1_2.rst`, run 49 of `a381e2b` |
| 1.2.1 | `v1.2.1` | `91b58c7` (flow; the tag is on the records commit that follows it) | `runs/release_1_2_1.rst`, run 52 of `91b58c7`; `runs/repeatable_build.rst` |
| 1.3 | `v1.3` | `1c003bd` (flow; the tag is on the records commit that follows it) | `runs/release_1_3.rst`, run 56 of `1c003bd`; `runs/bist_start_order_eco.rst` |
| 1.4 | `v1.4` | `351997a` (flow; the tag is on the records commit that follows it) | `runs/release_1_4.rst`, run 59 of `351997a`; `runs/scan_chain_recovery.rst` |
| 1.5 | `v1.5` | `2376e45` (flow; the tag is on the records commit that follows it) | `runs/release_1_5.rst`, runs 60 to 62 |
| 1.6 | `v1.6` | `64a265c` (flow; the tag is on the records commit that follows it) | `runs/release_1_6.rst`, run 63 |

Release 1.6 (tag `v1.6`) is the hand-off: release 1.5 with an antenna diode
beside every SRAM input of the slice (implementation manual, SRAM input
diodes). The GDS of the slice of releases 1.2.1 to 1.5 (variants `eco` and
`scan_order`) breaks the kit's antenna rule on two nets into the
coefficient macro (247.0 and 218.6 against 200), because the
macro's own wire on an input, up to 42% of the limit, counts in the GDS and
neither the flow's antenna repair nor sign-off's antenna check counts it.
The project's new own check `antenna-gds` runs the kit's antenna deck with a
layer's metal counted wherever no diode or driver joins the net up to that
layer, on the slice's GDS with the macros' own metal and gates. The diodes
are an ECO on release 1.5's routed slice (variant `sram_antenna`): 988
diodes in the rows of the former pin-side keep-outs, 3.94 um from their pins
at the median and 8.87 um at the farthest, and 787 nets routed again. On the
ECO's GDS the check finds no net at or over the limit; on the two earlier
layouts, which later releases are built on and which stay as released, it
finds the two nets, and `signoff/pending` lists them. The
top is release 1.5's, read again from its DEF with the new slice's
abstract, which equals release 1.5's, and streamed with the new slice's
GDS (top variant `sram_antenna`). Run 63, on a rebuild of releases 1.3 to
1.5 from this tree, signed off the new slice (30 checks) and its top (31)
with SIGNOFF PASS; every own check passed but the keep-out rule, which
`signoff/pending` lists, and every planted fault was caught
(`runs/release_1_6.rst`). `signoff run --release`,
acceptance, the power and drop of each workload and the hand-off were not
run for release 1.6.

Release 1.5 (tag `v1.5`) is release 1.4's slice and release
1.4's top after a functional ECO that mends three faults of the top's own
logic (implementation manual, Functional ECO). An `ABORT` that met a
collector read during a drain let a misframed beat through or hung the
collector until `rst_n`; a register read met by a core reset could complete
with 0 and `reg_err` low; and `BUSY` of the memory BIST cleared on the edge
that wrote the last flags, so a TAP capture could show it clear with a done
flag still 0. The RTL and bench changes are the patches in
`eco/abort_read_busy/`, applied after `eco/bist_start_order/`; the bench's
new runs `drain_abort` and `read_reset` and the new flag check in
`jtag_bist` fail on release 1.4's RTL and pass on the patched RTL and on
the ECO's routed netlist. The edit adds 37 cells, removes 3 that it leaves
unread and reroutes 105 nets with their neighbours (frozen check). Run 62
signed the ECO's top off with SIGNOFF PASS (31 checks), and every own check,
every planted fault, acceptance (14 of 14) and the power and drop of every
workload passed on release 1.5's layouts (`runs/release_1_5.rst`).
`signoff run --release` then passed the ECO's top (32 checks, `lock` and
`record` among them). These ran target by target on run 60's build, a
rebuild of release 1.4's layouts from `fcfd11c` whose recovered slice
passed its sign-off again with its recorded figures: `make signoff` builds
and judges release 1.5 in the same order, but it has not been run whole
for this release. The top's register skew on
`clk` rose from 0.130 to 0.171 ns (limit 0.2); the ECO's detailed routing
moved the wires of 20 clock nets round its cells, two `clk` leaves among
them.

Release 1.4 (tag `v1.4`) is the slice `aclr_slice` in its
flow variant `scan_order` and release 1.3's top signed off with it. The
slice's scan chains were re-stitched along its clock tree as an ECO on
release 1.3's routed slice, which took out 1,085 of its 1,087 shift-path
hold buffers (3 remain, against the project's limit of 150) and put 1,820
spare cells in 140 groups into the freed sites, every function within
146.6 um of every point of the core (implementation manual, Scan chain
recovery). The top's database, netlist, placement and clock tree are
release 1.3's, with zero changes in its frozen check. Run 59, a `make
signoff` of `351997a` from a clean clone with `build/` a link, exited 0 in
3 h 16 min: it rebuilt release 1.3's layouts to their recorded figures,
ran the recovery, and gave SIGNOFF PASS for all five configurations (the
recovered slice 29 checks, its top 30), with every own check passing on
release 1.4's layouts and every planted fault caught. `signoff run
--release` then passed the recovered slice (31 checks) and its top (32),
acceptance passed 14 of 14, and the power and drop of every workload
passed (`runs/release_1_4.rst`). The hand-off gains each level's scan
chain order (`aclr_slice_scan_order.csv`, `aclr_engine_scan_order.csv`).
One record is missing: `make power-table RUN=59` stopped on the top's
database, whose masters carry no sequential flag after it was read from
DEF, so the record gives the power from sign-off's reports without the
table's cell figures of the top.

Release 1.3 (tag `v1.3`) fixes a functional bug of
releases 1.0 to 1.2.1 as an ECO on the released top: a memory BIST start
taken in the same core cycle as a coefficient access, or while one is in
progress, now waits until the slice has answered, so the access returns its
own word (interface specification, Where requests meet); the older releases
can return another word or lose a write with `reg_err` low. The fix is a
patch of the RTL and the bench in `eco/bist_start_order/`, applied to a
copy under `build/eco`, and a scripted edit of the frozen top's routed
database that adds three cells and rewires six nets, 26 nets rerouted in
all with their neighbours (implementation manual, Functional ECO). The slice and the frozen top are release 1.2.1's.
Run 56, a `make signoff` of `1c003bd` from a clean clone with `build/` a
link, exited 0 in 2 h 41 min: SIGNOFF PASS for the slice (28 checks), the
frozen top (31, its record check holding it to release 1.2.1's figures)
and the ECO's top (30), every own check passing on the slice and the ECO's
top, and all seven planted faults caught. The frozen layouts' stage
digests equal run 52's. `signoff run --release` then passed the slice (30
checks) and the ECO's top (32), and acceptance passed 14 of 14 on the
ECO's top. The bench's new run `bist_order` fails on
the frozen RTL with 14 failures and passes on the patched RTL and on the
ECO's routed netlist (`runs/bist_start_order_eco.rst`,
`runs/release_1_3.rst`). Run 54 separated the closure ECO's load margin
from build variation on the top's worst path (`runs/load_margin.rst`): the
margin costs it 0.037 ns of the 0.192 ns fall since run 48.

Release 1.2.1 is release 1.2 with a top build that repeats: the top's clock spine numbered some of its buffers in
the order of their nets' object addresses, which change from run to run, so
two builds of the top from one slice differed from the clock tree stage on
and read setup from +0.099 to +0.250 ns. The spine and the closure ECO now
take nets in order of name (commit `91b58c7`, record
`runs/repeatable_build.rst`). Run 52, a `make signoff` of `91b58c7` from a
clean clone with `build/` a link under `/var/cache`, exited 0 in 2 h 25
min: SIGNOFF PASS at both levels (slice 28 checks, top 30), every own check
passing and all seven planted faults caught, with every figure and every
compared stage's database equal to run 49's. Run 53, a second build of the top from the same
slice in another folder beside it, gave the same database, and `signoff
run --only record,slack` passed on it. On run 52's build, `signoff run
--release` passed both levels (slice 30 checks, top 32), and acceptance (14
of 14), the power and drop of every workload and the drop maps repeated run
49's. The planted TAP fault now writes its patch through standard output,
because GNU patch 2.8 refuses to write through a link out of the checkout.

Release 1.2 made the clock trees built from their sinks the flow at both
levels: the slice's tree with a clock gate copy for each far-flung part of
a gate group, its long nets on Metal4 and
Metal5 at twice their spacing, balanced on wire figures fitted to
sign-off's extraction and closed by the ECO's stage trims; the top's spine
against the new slice views (implementation manual, Slice clock tree from
the sinks, Top clock tree from the sinks and Closure ECO). Run 49, a `make
signoff` of commit `a381e2b` from a clean clone on a machine with an empty
cache, signed off both levels (SIGNOFF PASS, slice 28 checks, top 30), with
every own check, acceptance (14 of 14), the power and drop of every
workload passing; `signoff run --release` then passed both levels on
the same build (slice 30 checks, top 32, `lock` and `record` among them). One planted fault's script stopped
on the new tree's `dont_touch` cells and was mended after the run (commit
`04f51b7`; record `runs/release_1_2.rst`). The register clock skew of both
levels, pending since release 1.0, is now met (slice 0.186 ns, top 0.128
ns against 0.2 ns), and `signoff/pending` is empty. Against release 1.1 the
whole design's standard-cell power at full load fell from 245.76 to 196.17
mW, its clock network from 103.20 to 54.40 mW (`runs/power_recovery.rst`).
The builder's trees are no longer in the flow; release 1.1's commit rebuilds
that layout. Release 1.1 (run 42) and release 1.0 are kept as history; run
48, the first clean run of the trees, failed the top on one pin 0.2 fF over
its load limit, which the ECO's load margin in `a381e2b` closed.

The table gives run 63's figures for release 1.6, built from `64a265c`;
figures not read again in run 63 name their source.

| Target | Required | Run 63 | Source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | slack >= 0 at 7.14 ns | slice +0.298 ns; top +0.122 ns | sign-off |
| Hold, every corner | slack >= 0 | slice +0.048 ns; top +0.080 ns | sign-off |
| Port skew at the clock port | slice 0.5 ns, top 0.5 ns (`clk`) | slice 0.051 ns (run 59); top 0.069 ns (slow, run 62) | sign-off |
| Clock-pin slew | <= 150 ps | slice 74 ps (run 59); top 56 ps (run 62) | sign-off |
| Clock skew at the registers | <= 0.2 ns | slice 0.190 ns over 4,883 flops; top `clk` 0.171 ns, `reg_clk` 0.048 ns, `jtag_tck` 0.118 ns | own level figures |
| Slice clock offsets (flat) | <= 0.2 ns | +0.059, +0.079, +0.089, +0.077 ns | own flat timing |
| Flat timing, both netlists | slack >= 0 | setup +0.122 ns (slow), hold +0.054 ns (fast) | own flat timing |
| Slice outline | 1.5:1 at 53% | 1,188.96 x 1,784.16 um core (1.501); 51.6% routed with the diodes (the project's check allows 51 to 55%) | own level figures |
| Channels between slices | <= 30 um | 29.76 um, all three, measured between the slices' outlines | own floorplan check (`scripts/check_floorplan.tcl`) |
| Top pin edges | samples, trigger, `clk` west; result stream and register port east; test port south | all on their edges | own floorplan check |
| Filtered samples per kcycle (full load) | >= 499 | 500 | sign-off bench, run `workload` |
| Flops behind clock gates | >= 92% | 94.14% (19,325 of 20,529) on the routed netlists | own check |
| Scan | every flop on a chain | 20,529 of 20,529 flops on complete chains, each chain's shift delay equal to its flops and every flop's bit at its position in the hand-off's chain order | own scan simulation |
| Hold buffers on the slice's shift paths | fewer than 150 (the project's aim) | 3 (release 1.3: 1,087) | own `hold_buffers.tcl` |
| No SRAM enabled without an access | none | no enable at any of the 48 macro ports in the bench's checked windows (idle, register accesses, after a core reset, between memory BIST runs), on RTL and both levels' netlists | sign-off bench and gatesim |
| Idle power / full load | <= 15% | 2.2% (5.05 of 224.67 mW of standard cells, run 62) | own check |
| Partial load / full load | <= 40% | 26.7% (59.88 mW, run 62) | own check |
| Full-load power, standard cells, and the clock network's share | none set | 195.28 mW of standard cells (SRAMs left out), clock network 54.52 mW (27.9%), in release 1.5 (run 62) as in release 1.4, against 196.17 and 54.40 mW in release 1.3 and 245.76 and 103.20 mW (42.0%) in release 1.1 | sign-off's power per level, `runs/release_1_5.rst`, `runs/power_recovery.rst` |
| Static IR drop per level at full load | <= 0.8% each (1.6% together) | slice 0.103% (VDD), 0.091% (VSS) at 50.2 mW; top 0.387% (VDD), 0.376% (VSS) at 208.2 mW with the four slices | sign-off; maps in `runs/` (run 62) |
| DRC and LVS | clean | clean at both levels (kit decks) | sign-off |
| Antennas in the GDS, the SRAMs' own metal and gates counted | every ratio under 200 | slice and top: no net at or over 200; releases 1.2.1 to 1.5's slice: 247.0 and 218.6 (`signoff/pending`) | own `antenna-gds` |
| Slice size | 17,500 cells (estimate) | 38,666 logic cells without buffers and ties (not read again since run 52); planned size corrected | `runs/synthesis.rst` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 26 / 17; top 29 / 20 | sign-off |
| Coverage (lines / branches) | 90% / 90% | slice 98.3% / 96.7%; top 98.7% / 97.5% | sign-off |
| MBIST and TAP on the final netlist | pass | 14 of 14 acceptance checks on run 62's routed netlists (release 1.5; not run on release 1.6, whose netlists differ from them only by the diodes) | `make acceptance` |

The RTL is frozen at commit `d132869`; the specification (RTL freeze) lists
the two assertion changes since, with their reasons.

Since release 1.1 the trees took the slice's clock network from 78,404 to
45,413 um2 and its hold buffers from 2,279 to 1,775, and the top's clock
network from 43,045 to 17,973 um2 (`runs/power_recovery.rst`); the top's
hold buffers rose from 681 to 777. Of the slice's hold buffers, 1,087 sat on scan shift paths in release 1.3;
release 1.4 removed all but 3 (`runs/release_1_4.rst`).

Open: releases 1.5 and 1.6 have not been built and judged by one whole
`make signoff` run; their steps ran one by one on run 60's and run 63's
builds, and in run 63 the sign-off runs of releases 1.3 to 1.5 were not
repeated. The GDS of releases 1.2.1 to 1.5's slice keeps its two nets over
the antenna limit (`signoff/pending`). Release 1.6's slice misses the
plan's keep-out rule with 945 of its SRAM input diodes and 1,008 fill cells
within 3.84 um of a macro, no logic cell among them, because the ECO
removed the pin-side keep-outs to put the diodes next to their pins
(`signoff/pending`). `make
power-table` cannot read release 1.4's to release 1.6's top database, which
`flow/scripts/slice_abstract.tcl` reads from DEF without Liberty, so that
its masters carry no sequential flag (`runs/release_1_4.rst`, Power); the
power of release 1.5 comes from sign-off's reports through the table's
power step (`runs/release_1_5.rst`). The ECO's routing moved 20 clock nets'
wires and the top's register skew on `clk` rose to 0.171 ns; keeping clock
wires fixed in an ECO has not been tried. The
spare cells have had no metal-only change tried on them. The top's mutant 4 survives, on release 1.3's patched bench too; with
the new rule the design returns the same word as the mutant, and only the
cycle in which a stopped slice answers differs (`runs/top_mutant4.rst`). A
`CTX_ENABLE` or `CONTROL` write taken in the same core cycle as a memory
BIST start lets both through; the interface specification states it and
forbids the order to the host, and no bench run drives it (design review,
BIST start order). The kit's macro models keep their words across a
core reset, so no simulation shows a word damaged by an asynchronous reset;
the specification makes the contents undefined and the bench reloads them.
Most of the slice's clock stage nets still route on Metal2 and Metal3, and
the trunk capacitance that the slice's balance uses reads about 20% over
sign-off's extraction (`runs/slice_tree_trials.rst`).

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with pytest runs the model's tests.

## Use

| Command | Does |
|---|---|
| `make check` | the landing checks: model tests and cases, bench, coverage and mutants at both levels, the bench of release 1.5's patched copy, the GDS antenna check on its planted fault, the slice's flow through placement and the top's floorplan, each with the floorplan check and its planted fault, and the early sign-off of both levels |
| `make place` | synthesis and placement of the slice, its timing views, then the top |
| `make slice`, `make top` | each level from placement through clock tree, routing, fill, GDS and its timing views |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-abstract` | one stage of the slice, from the saved database of the stage before |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice's later stages; `slice-eco` is the closure ECO on the routed layout, in two rounds on sign-off's extraction (flow variants `eco1` and `eco`), from which the views are written |
| `make top-synth` to `top-final`, `top-eco`, `top-views` | one stage of the top, in the same order |
| `make eco-sources-NAME`, `eco-synth-NAME` | the copy of `rtl` and `tb` under `build/eco/NAME` with the patches of every functional ECO up to `NAME` (`bist_start_order`, then `abort_read_busy`), and its synthesis for equivalence; `eco-sources` and `eco-synth` make both |
| `make top-functional`, `top-functional-views` | release 1.3's functional ECO on the frozen top's routed layout (flow variant `eco`), written as the flow variant `bist_start_order`, and that top's views; `make signoff` built those views up to `351997a` (run 59) and no longer does, and the target still makes them |
| `make top-abort-read-busy`, `top-abort-read-busy-views` | release 1.5's functional ECO on release 1.3's top database (flow variant `abort_read_busy1`), read again with the recovered slice's abstract as the top variant `abort_read_busy`, and its views |
| `make slice-scan-order`, `slice-scan-order-views`, `top-scan-order` | release 1.4's scan chain recovery on the slice's closure ECO layout in two rounds (flow variants `scan_order1` and `scan_order`) and its views, then release 1.3's top database read again with the recovered slice's LEF and streamed with its GDS (top variant `scan_order`) |
| `make slice-sram-antenna`, `slice-sram-antenna-views`, `top-sram-antenna`, `top-sram-antenna-views` | release 1.6's SRAM input diodes on release 1.5's slice (flow variant `sram_antenna`) and its views, then release 1.5's top read again with the new slice's abstract and streamed with its GDS (top variant `sram_antenna`), and its views |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlist, parasitics, the constraints of each mode and the scan chain order for release 1.6's slice and top, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout to GDS and views, then the functional ECO, the whole sign-off of the slice and the ECO's top with `--record` and of the frozen top without it (so that its record holds the rebuild to release 1.2.1's figures), then the scan chain recovery and the sign-off of the recovered slice and its top with `--record`, then release 1.5's ECO and its sign-off with `--record`, release 1.6's SRAM input diodes and the sign-off of its slice and top with `--record`, the hand-off views, then the project's own scripts on release 1.6's layouts and their planted faults (not yet run whole in this form); took about five hours for release 1.0, 3 h 31 min for run 41, 2 h 12 min for run 42, 2 h 32 min for run 49, 2 h 25 min for run 52 and 2 h 41 min for run 56 (with the ECO and a third sign-off) and 3 h 16 min for run 59 (with the recovery) on 15-core machines |
| `make scan-sim`, `four-state`, `flat-timing`, `level-figures`, `power-ratios`, `gated-flops`, `floorplan`, `antenna-gds` | the project's own sign-off scripts, each with a `fault-` target that plants a fault it must catch; `antenna-gds` takes about 23 minutes on the slice's GDS, and `make antenna-gds SLICE_VARIANT=eco SLICE_SIGNOFF=aclr_slice` judges an earlier slice |
| `make acceptance` | MBIST and TAP acceptance simulation of the routed netlists, with one planted macro fault |
| `make power-workloads`, `make drop-maps` | sign-off's power and drop for the idle and partial-load runs at both levels, and the drop map of each rail |
| `make power-table RUN=n` | the run's standard-cell power per workload with the clock network's share, and each level's clock, hold and cell figures, in `runs/power_runn.json` (after `power-workloads`); `python3 scripts/power_table.py render BEFORE AFTER OUT` writes the table |
| `make cases` | the vector cases from the reference model |
| `signoff run signoff/aclr_slice.toml` | the slice's sign-off (then `signoff/aclr_engine.toml` for the frozen top, `signoff/aclr_engine_eco.toml` for release 1.3's, `signoff/aclr_slice_scan_order.toml` and `signoff/aclr_engine_scan_order.toml` for release 1.4's levels, `signoff/aclr_engine_abort_read_busy.toml` for release 1.5's top, and `signoff/aclr_slice_sram_antenna.toml` and `signoff/aclr_engine_sram_antenna.toml` for release 1.6's levels, after `make eco-sources`) |

`make slice top` rebuilds release 1.2.1's layouts, the frozen design, whose
RTL, bench and build scripts are unchanged; `make eco-synth top-functional
top-functional-views` then makes the ECO's top from them, which with the
slice is release 1.3. `make slice-scan-order slice-scan-order-views
top-scan-order` then makes release 1.4's slice and top from those, and
`signoff/aclr_slice_scan_order.toml` and
`signoff/aclr_engine_scan_order.toml` judge them. `make
eco-synth-abort_read_busy top-abort-read-busy top-abort-read-busy-views`
then makes release 1.5's top, which
`signoff/aclr_engine_abort_read_busy.toml` judges, and `make
slice-sram-antenna slice-sram-antenna-views top-sram-antenna
top-sram-antenna-views` makes release 1.6's levels, which
`signoff/aclr_slice_sram_antenna.toml` and
`signoff/aclr_engine_sram_antenna.toml` judge. `make` runs the
flow at 8 threads, as the recorded runs did. At 8 threads a
build of either level repeats exactly (runs 51 to 53), and other thread
counts were not tried. `build/` holds every result, is not committed, and
can be a plain folder or a link to one. The documents are in
`doc/`: the specification, the interface, the implementation manual, the
integration notes and the design review.
