Clean sign-off runs 39 to 41
============================

Three runs followed the ECO fixes of ``a4133a6`` (slice hold) and
``c9974cd`` (the top's slow clock tree nets). Run 39 was the first
``make signoff`` from a clean checkout since release 1.0; it signed off the
slice and failed the top on clock-pin slew. Run 40 tried the fix on run 39's
top, and run 41 made ``make signoff`` again from a clean checkout of the
fixed commit, ``c9e63cd``. It gave SIGNOFF PASS at both levels. Every run
used ``OR_SEED=17`` and the flow at 8 threads.

Run 39: clean run of ``ef52b21``
--------------------------------

A clean clone of ``ef52b21``, ``make signoff`` on a 15-core machine. During
the slice's detailed route the clone was moved to ``6b452eb``, which changes
only bench files (``tb/sram_models.sv``: the slice clock hold and
``BIST_EN`` monitors) and came before any sign-off check, so the bench,
mutant and coverage checks of both levels ran on ``6b452eb``. That machine
was replaced before the run's records were committed; its reports are lost,
and the figures below are those read from its sign-off output at the time.

* Slice: SIGNOFF PASS, 28 checks passed. Setup +0.1547 ns, hold +0.0497 ns
  (fast), 61.8 mW, drop 0.2305 % (VDD) and 0.18625 % (VSS), mutants 26 of
  30 and 17 of 20, port skew 0.2605 ns. These equal run 41's to the last
  digit, as a run at a fixed thread count should.
* Top: SIGNOFF FAIL, 28 checks passed, failed only ``clocks``: a slew of
  656.7 ps at the typical corner (limit 150 ps) on 3 of 997 clock pins,
  ``u_sample_dist/smp_valid[1]`` and two more, in each of the three modes.
  Setup +0.0558 ns, hold +0.0628 ns, 258.7 mW, mutants 29 of 30 and 20 of
  20, port skew 0.365 ns.

The cause was the ECO's early-leaf step. Its second round put one
``sg13g2_buf_4`` (``u_sample_dist/eco_leaf_324179``) at the centre of five
sample distribution registers spread along the strip: 0.49 pF, 657 ps at
the typical corner and 0.997 ns at the slow one. The net was new in that
round and had no extracted parasitics, so neither the round's own clock-pin
step nor any later step saw its load; only sign-off's extraction did. The
step judged a leaf as a whole, and a leaf of the tree stage may reach
registers far apart once its registers' clock is taken over by a single
buffer. Commit ``c9e63cd`` gives each group of a leaf's registers within
150 um its own buffer (``sink_groups`` in ``clock_buffers.tcl``, shared with
the clock-pin step).

Run 40: the fix on run 39's top
-------------------------------

``make top-eco`` of ``c9e63cd`` on run 39's routed top (``base``), whose
inputs the commit does not change: round 1 added 162 leaf buffers and
changed 222 cells, round 2 added 42 leaf buffers and changed 51 cells.
Sign-off's parasitics, electrical, slack and clocks checks on the result
passed, clocks with 33 of 33 items, setup +0.060148 ns and hold
+0.055941 ns. The rest of that run was cut off with the machine; run 41
replaces it.

Run 41: clean run of ``c9e63cd``
--------------------------------

A clean clone of ``c9e63cd``, ``make signoff`` from 16:41 UTC on a new
15-core machine, with an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - slice synthesis, placement
     - 16:42, 16:49
   * - slice routed (``base/6_final``)
     - 17:22
   * - slice ECO, two rounds (``eco/6_final``), views
     - 17:54, 17:58
   * - slice sign-off with ``--record`` (beside the top's flow)
     - 18:39
   * - top placed, routed, ECO
     - 17:59, 18:34, 18:49
   * - top sign-off with ``--record``
     - 19:18
   * - hand-off views
     - 19:20
   * - own checks, planted faults
     - see below

The flow's own report on each routed ``base`` layout, before the ECO
(``aclr_slice_route_summary.txt``, ``aclr_engine_route_summary.txt``), read
the slice at +0.376 ns of setup and +0.020 ns of hold (fast), and the top at
-0.480 ns of setup and -1.291 ns of hold (slow), with the slices clocked
0.49 to 0.98 ns late against the top's registers; the ECO rounds work on
sign-off's extraction of these layouts. The slice's ECO changed 30 cells in round 1 (clock buffers, 3 drivers
over their load limit, hold) and nothing in round 2. The top's ECO changed
the same numbers of cells as run 40, 222 and 51. Its round 1 added 162 leaf
buffers and brought the slices' clock offsets from +0.929, +0.978, +0.747
and +0.491 ns to -0.028, +0.022, +0.005 and +0.010 ns on the estimates of
that round; on the extraction of round 1, round 2 read -0.079, -0.023,
-0.036 and -0.031 ns and moved slice 0 by one delay step. The sign-off output of both levels is
in ``aclr_slice_signoff.txt`` and ``aclr_engine_signoff.txt``, the figures
in ``signoff.csv``. In the clone ``lock`` read N/A, since the locked limits
are not beside it; ``signoff lock`` passes on the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - aclr_slice
     - aclr_engine
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``levels`` reads the slice's PASS)
   * - Setup, slow
     - +0.1547 ns, ``u_detector/power[2]`` to ``closed_sum[1][46]``
     - +0.0601 ns, ``u_global_regs/bin_count[1]`` to the collector's
       clock gate ``_1552_``
   * - Hold, fast
     - +0.0497 ns, ``u_detector/square_i[8]`` to ``power[8]``
     - +0.0559 ns, ``u_reg_port/access_wdata[5]`` to the request
       synchroniser's scan input
   * - Port skew, clk, slow
     - 0.2605 ns (limit 0.5)
     - 0.4039 ns on ``u_collector/skid_valid`` (limit 0.5)
   * - Clock-pin slew, worst
     - 87.4 ps (limit 150)
     - 88.9 ps (limit 150)
   * - Power, full load, typical
     - 61.8 mW
     - 258.7 mW with the four slices
   * - Static drop, VDD / VSS
     - 0.2305 % / 0.18625 %
     - 0.47608 % / 0.46342 % (at ``u_slice3``)
   * - Mutants, all / control
     - 26 of 30 / 17 of 20
     - 29 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 98.34 % / 96.73 %
     - 98.58 % / 97.43 %
   * - Cells, buffers and ties aside
     - 38,666
     - 3,398 outside the slices
   * - Cell area, wire length
     - 820,011 um2, 1.942 m
     - 177,067 um2, 2.237 m

The drop maps of both levels are ``aclr_slice_drop_vdd.png``,
``aclr_slice_drop_vss.png``, ``aclr_engine_drop_vdd.png`` and
``aclr_engine_drop_vss.png`` (``scripts/drop_map.py`` on the run's
``ir/*.voltage.csv``).

Own checks
----------

``make -k own-checks STAGE=6_final`` on the ``eco`` layouts of both levels,
from 19:20 UTC, then ``make acceptance`` on the same netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 20 of 20 chains, 20,529 of 20,529 flops on a complete chain
   * - four-state
     - pass, no control output unknown in 549 core clock edges after the
       resets
   * - flat timing, every driver annotated
     - pass in every session
   * - flat setup
     - pass, +0.042 ns at slow (``s_axis_tvalid`` to the sample
       distribution's clock gate), +1.449 ns at typical
   * - flat hold
     - pass, +0.016 ns at fast (``scan_in[16]`` to ``u_core_reset/meta_q``),
       +0.194 ns at slow, +0.129 ns at typical
   * - slice clock offsets against the top
     - pass, +0.068, +0.036, +0.024 and +0.025 ns (limit 0.2 ns) over the
       top's mean of 5.172 ns at slow
   * - level figures
     - slice utilisation 53.5 %, pass; clock skew ``clk`` slice 0.909 ns and
       top 0.732 ns against 0.2 ns, open (pending); ``reg_clk`` 0.065 ns
       and ``jtag_tck`` 0.170 ns, pass
   * - power ratios
     - pass: idle 2.7 % (7.544 of 283.895 mW of standard cells), partial
       load 27.3 % (77.467 mW); 99.9 % of each slice copy's 157,297 pins at
       their simulated activity
   * - gated flops
     - pass, 94.14 % (19,325 of 20,529)
   * - acceptance (MBIST and TAP)
     - pass, 14 of 14 checks

``make -k own-faults STAGE=6_final`` then planted one fault for each
script, with the pending list emptied, and each script printed the
``MISS`` that its target requires: a cut scan chain in the slice (chains 0,
4, 8 and more of the top find no shift delay), ``m_axis_tlast`` left
without reset (unknown in 549 of 549 edges), heavy parasitics on the global
registers' decode (flat setup -22.748 ns at typical, with ``u_global_regs``
on the worst path, and hold -0.676 ns on a path wholly in the top,
``u_reg_port/access_wdata[30]`` to ``u_global_regs/cfg_wdata[30]``), a
sparse slice database (utilisation 45.7 %), a slice left running in the
idle run (idle 26.4 % of full load) and the slice's flops taken off their
clock gates (4.08 %).

``make signoff`` ended at 20:12 UTC with exit status 0, 3 h 31 min after it
started.
