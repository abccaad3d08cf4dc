Release 1.3: run 56
===================

Release 1.3 is release 1.2.1 with the BIST start order ECO on its top
(record BIST start order ECO). Its flow is commit ``1c003bd``: the frozen
design's RTL, bench and build scripts are release 1.2.1's, and the ECO's
patches, script, sign-off configuration and make targets come on top. Only
records (``runs/``, ``doc/``, ``README.md``) follow it.

Run 56: the release run
-----------------------

Run 56 is a clone of ``1c003bd`` in a folder of its own, with ``build/`` a
link to an empty folder under ``/var/cache``, and::

   make signoff NUM_CORES=8

from 05:37:50 UTC on 2026-12-23. It rebuilt both levels, applied the ECO
to the frozen top, and ran the sign-off of the slice and the ECO's top with
``--record`` and of the frozen top without it. All three are at SIGNOFF
PASS::

   SIGNOFF PASS aclr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aclr_engine_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS aclr_engine: 31 passed; not applicable: lock, frozen, rebuilt

The frozen top's ``record`` check passed, so its figures lie within 2% of
release 1.2.1's committed ones, and every figure in its report but the
bench's run time (``rtl_simulation_s``) equals run 52's, as in the slice's. The stage digests (``scripts/database_digest.tcl``) of both levels
equal run 52's at the clock tree, detailed routing, ``6_final`` and both
closure ECO rounds, so the frozen layouts repeat on this machine. The
ECO's database at 8 threads has the same digest as run 55's at 4 threads,
and its script printed the same lines (three cells in place of five fill
cells, six nets, no antenna violation, eight fill cells placed). ``lock``
reads not applicable in a clone outside the project's tree; the release
runs below judge it.

The route excerpts and the pictures of the frozen layouts that the run
writes into ``runs/`` came out as the committed files, byte for byte, and
``--record`` added the ECO's rows to ``runs/signoff.csv`` and left the
slice's unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52 (release 1.2.1)
     - Run 56, frozen top
     - Run 56, ECO's top
   * - Setup slack, slow corner with OCV (ns)
     - +0.099
     - +0.099
     - +0.102
   * - Hold slack, every corner (ns)
     - +0.084
     - +0.084
     - +0.086
   * - Register skew, ``clk`` (ns)
     - 0.128
     - 0.128
     - 0.130
   * - Port skew (ns)
     - 0.067
     - 0.067
     - 0.068
   * - Clock-pin slew (ps)
     - 56
     - 56
     - 56
   * - Power at full load (mW)
     - 209.08
     - 209.08
     - 209.08
   * - Static drop (%)
     - 0.39
     - 0.39
     - 0.39
   * - Placed cells, cell area (um2)
     - 7,933, 150,882
     - 7,933, 150,882
     - 7,936, 150,922
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Mutants, control mutants caught (%)
     - 96.7, 100
     - 96.7, 100
     - 96.7, 100
   * - Lines, branches covered (%)
     - 98.6, 97.4
     - 98.6, 97.4
     - 98.6, 97.4
   * - Frozen check
     -
     -
     - cells added 3, removed 0, resized 0, moved 0; nets rerouted 26

The slice's figures equal run 52's: setup +0.375 ns, hold +0.057 ns, 50.43
mW, 776,563 um2 of cells, 51.4% utilisation, register skew 0.186 ns.

Release checks
--------------

On run 56's build, from the project's tree with ``build/`` linked to it::

   signoff run signoff/aclr_slice.toml --release -j 4 --out build/signoff/aclr_slice_release
   SIGNOFF PASS aclr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/aclr_engine_eco.toml --release -j 6 --out build/signoff/aclr_engine_eco_release
   SIGNOFF PASS aclr_engine_eco: 32 passed; not applicable: rebuilt, faults

``lock`` and ``record`` passed in both.

Inside ``make signoff``, ``make handoff`` wrote the views of the slice and
the ECO's top, every own check passed on the slice and the ECO's top (scan
simulation through every chain, 20,529 of 20,529 flops; four-state; flat
timing with the four slices, setup +0.102 ns, hold +0.057 ns, slice clock
offsets +0.046, +0.066, +0.077 and +0.065 ns; level figures, register skew
slice 0.186 ns, top ``clk`` 0.130, ``reg_clk`` 0.071 and ``jtag_tck``
0.113 ns; gated flops 94.14%; idle 2.3% and partial load 26.8% of full
load), and all seven planted faults were caught, the TAP fault on the
patched copy's bench among them (``BENCH FAIL TAP release: jtag_tdo is 1 on
a change ahead of the first rising jtag_tck edge after the release``).

On the same layouts, ``make acceptance`` passed 14 of 14 checks on the
routed netlists of the slice and the ECO's top, and ``make power-workloads``
passed power and drop for the idle and partial-load runs of both: slice
0.165 and 31.693 mW, ECO's top 206.48 and 207.27 mW with the four slices
(run 52: 206.48 and 207.27), drop 0.39% at the top. ``make drop-maps``
redrew the top's maps from the ECO's top; the slice's are unchanged.

Not checked
-----------

Repeatability is shown at 8 threads on one machine, and for the ECO at 4
and 8 threads. The ECO's configuration lists no planted fault of its own.
``make check`` and ``make cases`` were not run through a link. The open items of release 1.2.1 stand (README).
