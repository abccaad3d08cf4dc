Release 1.1: run 42
===================

Release 1.1 is the hand-off of run 42, a ``make signoff`` from a clean clone
of commit ``8b51c47`` with an empty ``build/``, on a 15-core machine, with
the flow at 8 threads and ``OR_SEED=17``. Against run 41's commit
``c9e63cd`` it adds three things that leave the layouts as they were:

* antenna values on every signal pin of each level's abstract
  (``pin_antenna.tcl``, implementation manual, Slice views), so the top's
  antenna check now covers the nets into the slices;
* the testbench's TAP release check, which covers the multicycle on
  ``jtag_trst_n``, with a planted fault in sign-off's faults check;
* the outcome of a coefficient access that a memory BIST start overtakes
  (interface, Where requests meet).

Both levels rebuilt to the same layouts as run 41. Every sign-off figure
equals run 41's, and the files that the run writes into ``runs/`` (layout
pictures, route report excerpts, drop maps and ``signoff.csv``, written
again with ``--record``) came out byte for byte as committed from run 41.
The sign-off output of both levels is in ``aclr_slice_signoff.txt`` and
``aclr_engine_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - slice placed, routed (``base/6_final``)
     - 02:42, 03:05
   * - slice ECO, two rounds (``eco/6_final``), views
     - 03:26, 03:28
   * - top placed, routed, ECO
     - 03:30, 03:53, 04:02
   * - slice sign-off with ``--record`` (beside the top's flow)
     - 03:55
   * - top sign-off with ``--record``, hand-off views
     - 04:18, 04:19
   * - own checks, planted faults
     - 04:49 (``make signoff`` ended with exit status 0, 2 h 12 min
       after it started)

.. list-table::
   :header-rows: 1

   * - Figure
     - aclr_slice
     - aclr_engine
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed (``levels`` reads the slice's PASS,
       ``faults`` catches the planted TAP fault)
   * - Setup, slow
     - +0.1547 ns
     - +0.0601 ns
   * - Hold, fast
     - +0.0497 ns
     - +0.0559 ns
   * - Clock-pin slew, worst
     - 87.4 ps
     - 88.9 ps
   * - Power, full load, typical
     - 61.8 mW
     - 258.7 mW with the four slices
   * - Static drop, VDD / VSS
     - 0.2305 % / 0.18625 %
     - 0.47608 % / 0.46342 %
   * - Mutants, all / control
     - 26 of 30 / 17 of 20
     - 29 of 30 / 20 of 20 (survivor 4, ``top_mutant4.rst``)
   * - Cell area, wire length
     - 820,011 um2, 1.942 m
     - 177,067 um2, 2.237 m

The top's antenna check passed with no note. In run 41 it had noted that
the slices' inputs were not checked, for want of ``ANTENNAGATEAREA`` in the
LEF. The top's layout did not change, because the diodes that
``global_route_top.tcl`` places beside every slice pin already protect those
nets.

Own checks
----------

``make -k own-checks STAGE=6_final`` and ``make -k own-faults STAGE=6_final``
gave the results of run 41 line for line:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 20 of 20 chains, 20,529 of 20,529 flops on a complete chain
   * - four-state
     - pass, no control output unknown in 549 core clock edges after the
       resets
   * - flat timing
     - pass: setup +0.042 ns (slow), hold +0.016 ns (fast), +0.194 ns
       (slow) and +0.129 ns (typical); slice clock offsets +0.068, +0.036,
       +0.024 and +0.025 ns (limit 0.2 ns)
   * - level figures
     - slice utilisation 53.5 %, pass; ``reg_clk`` 0.065 ns and
       ``jtag_tck`` 0.170 ns, pass; clock skew ``clk`` slice 0.909 ns and
       top 0.732 ns against 0.2 ns, open (pending)
   * - power ratios
     - pass: idle 2.7 %, partial load 27.3 %
   * - gated flops
     - pass, 94.14 % (19,325 of 20,529)

Each planted fault gave the ``MISS`` or failure that its target requires,
as in run 41, and the new ``fault-tap-release`` made the bench's ``resets``
run fail in its TAP release check (``jtag_tdo is 1 a nanosecond after a
falling jtag_tck edge ahead of the first rising edge``).

After the run
-------------

``make acceptance`` on run 42's routed netlists passed 14 of 14 checks (04:51).
``make power-workloads`` then ran sign-off's power and ir checks for the
bench's idle and partial-load runs on the same layouts (typical corner), and
``make drop-maps`` drew the full-load maps again, identical to run 41's.

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice power (mW)
     - Slice drop, VDD / VSS
     - Top power (mW)
     - Top drop, VDD / VSS
   * - full load
     - 61.80 (clock 23.38)
     - 0.2305 % / 0.18625 %
     - 258.7
     - 0.47608 % / 0.46342 %
   * - idle
     - 0.268 (clock 0.220, SRAM 0.0006)
     - 0.0055 % / 0.0046 %
     - 253.9 (own cells 6.70)
     - 0.47558 % / 0.46267 %
   * - partial load
     - 39.26 (clock 15.60, SRAM 0.98)
     - 0.166 % / 0.135 %
     - 255.6 (own cells 8.41)
     - 0.47575 % / 0.46292 %

Sign-off counts each slice inside the top at its own run's full-load power
(247.20 mW for the four) whatever the workload, so the top's drop reads as
at full load. The ratios of the specification come from the own power check
above (idle 2.7 %, partial load 27.3 %), which annotates every slice copy
with its simulated activity.

In the clone ``lock`` read N/A, since the locked limits are not beside it;
``signoff lock`` passes on the same commit in the project's checkout. The
clock skew at the registers (slice 0.909 ns, top 0.732 ns) stays in
``signoff/pending``, so sign-off was not run with ``--release``.
