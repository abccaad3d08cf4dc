Release 1.2: runs 48 and 49
===========================

Release 1.2 makes the clock trees built from their sinks the flow at both
levels and closes them (implementation manual, Slice clock tree from the
sinks, Top clock tree from the sinks and Closure ECO). The trees became the
flow in commit ``398ea29``, judged by run 48; its flow is commit
``a381e2b``, which adds the closure ECO's load margin at the top, judged by
run 49. Commit ``04f51b7`` mends the script of one planted fault after run
49 (below); only records (``runs/``, ``doc/``, ``README.md``,
``signoff/pending``) follow it.

Runs 48 and 49 are release runs: a clone of the commit in a folder of its
own, with an empty ``build/``, and::

   make signoff NUM_CORES=8
   make acceptance
   make power-workloads
   make drop-maps

``make signoff`` rebuilds both levels from committed files, runs each
level's whole sign-off with ``--record``, writes the hand-off views and
runs the own checks and their planted faults.

Run 49: the release run
-----------------------

Run 49 ran ``make signoff`` of ``a381e2b`` on a new machine with an empty
cache from 17:46 to 20:18 UTC on 2026-12-22 (2 h 32 min), then ``make
acceptance`` beside ``make power-workloads``, then ``make drop-maps``, all
done at 20:29. Both levels are at SIGNOFF PASS (slice 28 checks passed,
top 30), every own check passed, acceptance passed 14 of 14, and every
per-workload power and drop run passed.

``make signoff`` ended with status 2 on one planted fault target,
``fault-level-figures``: its script, which removes every fifth standard
cell of the slice, stopped at ODB-0362 on ``clock_arm_north_1``, a
``dont_touch`` cell of the slice's tree since ``398ea29``. Commit
``04f51b7`` clears the flag before the removal; ``make fault-level-figures
STAGE=6_final`` in the run's clone with that script then read the
utilisation at 44.1% against 51 to 55% (MISS, as the target expects) and
passed. The other six planted faults passed within ``make signoff``,
the TAP release fault among them. ``make -k own-faults STAGE=6_final``
then ran all seven planted fault targets again on run 49's build with the
mended script, from 21:21 UTC: exit status 0 in 7 min 24 s.

The slice's flow, ECO and sign-off figures equal run 48's to the last digit
(the slice's flow did not change, and both ran at 8 threads). At the top
the ECO's load margin took 14 drivers within 5% of their limit or over it
(message FLW 936): 11 memory BIST flag registers and one gate of the sample
distribution got a buffer beside them, and two sample index flip-flops the
next size. Sign-off's worst load at the top is now 267 fF against 300 fF,
and the ``done_flags[12]`` miss is gone. Setup at the top fell from +0.291
to +0.099 ns, now on the path from ``u_mbist_ctrl/bist_busy`` to
``u_reg_port/core_rdata_q[10]``; what moved it was not traced.

After it, with both skew rows dropped from ``signoff/pending`` (commit
``d999e56``), ``signoff run --release`` of each level on run 49's build,
each with an ``--out`` of its own, from 20:29 to about 20:55 UTC: slice
SIGNOFF PASS (30 checks, ``lock`` and ``record`` among them; DRC 530 s),
top SIGNOFF PASS (32 checks, with ``faults`` and ``record``; DRC 1,198 s).
The top's mutants check notes survivor 4, as before.

.. list-table:: Run 49 against run 42
   :header-rows: 1

   * - Figure
     - Run 42 (release 1.1)
     - Run 49 (release 1.2)
   * - Slice / top sign-off
     - PASS (28) / PASS (30)
     - PASS (28) / PASS (30)
   * - Slice setup / hold slack (ns)
     - +0.155 / +0.050
     - +0.375 / +0.057
   * - Top setup / hold slack (ns)
     - +0.060 / +0.056
     - +0.099 / +0.084
   * - Register skew, slice ``clk`` (own level figures, limit 0.2 ns)
     - 0.909
     - 0.186 over 4,883 flops; insertion 2.353 to 2.539 ns, mean 2.416
   * - Register skew, top ``clk`` / ``reg_clk`` / ``jtag_tck``
     - 0.732 / - / -
     - 0.128 over 774 flops / 0.073 / 0.112; ``clk`` insertion mean 4.816 ns
   * - Port skew at ``clk``, slow (ns, limit 0.5)
     - slice 0.261, top 0.404
     - slice 0.051, top 0.061
   * - Clock-pin slew (ps, limit 150)
     - slice 87, top 89
     - slice 74, top 56
   * - Slice clock offsets in flat timing (ns, limit 0.2)
     - +0.068, +0.036, +0.024, +0.025
     - +0.048, +0.068, +0.079, +0.067
   * - Flat setup (slow) / hold (fast), func (ns)
     - +0.042 / +0.016
     - +0.099 / +0.057
   * - Gated flops (limit 92%)
     - 94.14%
     - 94.14% (19,325 of 20,529)
   * - Scan: flops on a complete chain
     - all
     - 20,529 of 20,529
   * - Slice cell area (um2) / utilisation
     - 820,011 / 53.5%
     - 776,563 / 51.4%
   * - Top cell area (um2)
     - 177,067
     - 150,882
   * - Sign-off power at full load, typical (mW)
     - slice 61.8, top with slices 258.7
     - slice 50.4, top with slices 209.1
   * - Whole design, standard cells at full load, and the clock network
       (``runs/power_recovery.rst``)
     - 245.76 mW, clock 103.20 mW (42.0%)
     - 196.17 mW, clock 54.40 mW (27.7%)
   * - Idle and partial load against full load (own power check, limits
       15% and 40%)
     - 2.7% (7.54 of 283.90 mW), 27.3% (77.47 mW)
     - 2.3% (5.22 of 226.40 mW), 26.8% (60.62 mW)
   * - Hold buffers, slice / top
     - 2,279 / 681
     - 1,775 / 777
   * - Static drop at full load, VDD / VSS
     - slice 0.231% / 0.186%, top 0.476% / 0.463%
     - slice 0.103% / 0.091%, top 0.388% / 0.378%
   * - Mutants caught (all / control)
     - slice 26 / 17, top 29 / 20
     - slice 26 / 17, top 29 / 20 (top survivor 4)
   * - Acceptance
     - 14 of 14
     - 14 of 14 (``make acceptance`` on run 49's routed netlists)

The whole design's standard-cell power in ``runs/power_recovery.rst`` adds
the top's own groups to four times the slice's own run (``make power-table
RUN=49``, extract ``runs/power_run49.json``); the own power check's
figures come from a simulation of each slice copy, which the table leaves
out, so the two totals differ. The drop maps in ``runs/`` are run 49's.

Run 48
------


Run 48 ran ``make signoff`` of ``398ea29`` from 14:13 to about 16:40 UTC
on 2026-12-22 (exit status 1). The slice's power and drop per workload
were run by hand beside it, with the commands of ``make power-workloads``
for the slice. ``make acceptance``, the top's power per workload and
``make drop-maps`` were not run before the session ended, and release 1.2
is not signed off: it is not tagged, and the README's figures stay
release 1.1's.

.. list-table:: Run 48 against run 42
   :header-rows: 1

   * - Figure
     - Run 42 (release 1.1)
     - Run 48
   * - Slice sign-off
     - PASS (28 passed)
     - PASS (28 passed)
   * - Top sign-off
     - PASS (30 passed)
     - FAIL: ``electrical``, one pin over its load at slow in each mode,
       ``u_mbist_ctrl/done_flags[12]$_DFFE_PN0P_/Q`` at 600.2 fF against
       600 fF; 29 checks passed, DRC among them
   * - Slice setup / hold slack (ns)
     - +0.155 / +0.050
     - +0.375 / +0.057
   * - Top setup / hold slack (ns)
     - +0.060 / +0.056
     - +0.291 / +0.081
   * - Register skew, slice ``clk`` (own level figures)
     - 0.909
     - 0.186 over 4,883 flops (pass)
   * - Register skew, top ``clk`` / ``reg_clk`` / ``jtag_tck``
     - 0.732 / - / -
     - 0.136 / 0.070 / 0.111 (pass)
   * - Slice clock offsets in flat timing (ns)
     - +0.068 at most
     - +0.057, +0.077, +0.089, +0.090
   * - Flat setup (slow) / hold (fast), func (ns)
     - +0.042 / +0.016
     - +0.291 / +0.057
   * - Gated flops
     - 94.14%
     - 94.14% (19,325 of 20,529)
   * - Slice cell area (um2) / utilisation
     - 820,011 / 53.5%
     - 776,560 / 51.4%
   * - Top cell area (um2)
     - 177,067
     - 150,410
   * - Sign-off power at full load, typical (mW)
     - slice 61.8, top with slices 258.7
     - slice 50.4, top with slices 209.1
   * - Slice power, idle / partial load (mW)
     - 
     - see ``build/signoff/aclr_slice_idle`` and ``_partial`` of the run
       (partial 31.693)

Open after run 48, and run 49
-----------------------------

Run 49 closed each of these (above); ``signoff/pending`` is empty since.

* The top's ``electrical`` miss of 0.2 fF on a memory BIST flag register's
  output: the likely cause, not yet checked, is that the ECO repairs only
  pins over the limit on its own reading, with no margin; a margin in the
  ECO's load check is the next fix to try.
* The own planted fault of the TAP release (``fault-tap-release``, on the
  RTL with the fault) failed as a target: the bench did catch the fault,
  but its first report was the TAP release check's look on a change
  ahead of the first rising ``jtag_tck`` edge, not the look a nanosecond
  after a falling edge that the target expected. The target now accepts
  any of the check's looks ahead of the first rising edge (checked against
  run 48's ``resets.log``, which it passes, and against that log with the
  TAP release lines removed, which it fails); it was not rerun by ``make``.
* Acceptance, the top's power per workload, the drop maps, the power table's
  after column (``make power-table RUN=48``) and ``signoff run --release``
  were not run.
* The skew rows in ``signoff/pending`` stay until a release run with a
  clean verdict closes them, although both levels' figures now pass.

State of run 48
---------------

While it ran, at about 15:30, its slice was through both ECO rounds and sign-off's
checks up to ``sdc`` had passed; the top was at global routing. The slice's
ECO moved the stage spread from 0.202 to 0.135 ns estimated in its first
round (189 of 325 trims), which read 0.301 ns once rerouted and extracted,
and from 0.301 to 0.181 ns estimated in its second (77 trims). The
project's level figures (``scripts/level_figures.tcl``, as ``make
level-figures`` runs it) on the slice's ``eco`` layout with sign-off's slow
extraction read:

* register skew 0.186 ns over 4,883 flops (limit 0.2 ns);
* mean insertion delay 2.416 ns, 2.353 to 2.539 ns;
* utilisation 51.4% (the project's band is 51 to 55%). The machine that ran
runs 46 and 47 was replaced before this run, so nothing of their builds was
reused.
