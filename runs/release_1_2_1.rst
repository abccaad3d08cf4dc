Release 1.2.1: runs 52 and 53
=============================

Release 1.2.1 is release 1.2 with a top build that repeats, and with every
make target working when ``build/`` is a link out of the checkout. Its flow
is commit ``91b58c7``, which takes the top's crowded clock nodes and the
closure ECO's rerouted nets in order of name and pipes the planted TAP
fault's patch (record Repeatable top build). Only records (``runs/``,
``doc/``, ``README.md``) follow it.

Run 52: the release run
-----------------------

Run 52 is a clone of ``91b58c7`` in a folder of its own, with ``build/`` a
link to an empty folder under ``/var/cache``, and::

   make signoff NUM_CORES=8

from 01:06:49 to 03:31:28 UTC on 2026-12-23 (2 h 25 min), with exit status
0. Both levels are at SIGNOFF PASS (slice 28 checks passed, top 30), every
own check passed, and all seven planted fault targets caught their faults,
``fault-tap-release`` among them (``BENCH FAIL TAP release: jtag_tdo is 1
on a change ahead of the first rising jtag_tck edge after the release``).
``make handoff`` ran inside ``make signoff`` and wrote every view of both
levels.

Every figure equals run 49's. The sign-off lines read::

   figures: ... cell_area_um2=7.7656e+05 ... power_mw=50.429 period_ns=7.14 setup_slack_ns=0.37483 hold_slack_ns=0.056695 ...
   SIGNOFF PASS aclr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=1.5088e+05 ... power_mw=209.08 period_ns=7.14 setup_slack_ns=0.099385 hold_slack_ns=0.084287 ...
   SIGNOFF PASS aclr_engine: 30 passed; not applicable: lock, frozen, rebuilt, record

and ``--record`` left ``runs/signoff.csv`` unchanged. The route excerpts
and the layout pictures that the run writes into ``runs/`` came out as the
committed files, byte for byte. The stage digests of both levels
(``scripts/database_digest.tcl``) equal run 49's at the clock tree,
detailed routing, ``6_final`` and both ECO rounds, and both levels' LEF and
Liberty views are the same files as run 49's.

Run 53: a second build of the top
---------------------------------

Once run 52's slice was done, its slice and platform copy were copied into a
second clone of ``91b58c7`` (``build/`` again a link under ``/var/cache``),
and ``make top NUM_CORES=8`` ran there from 02:02 to 02:40 UTC, beside run
52's own top build and the slice's sign-off. It gave the same database:
every stage digest compared (``4_1_cts``, ``5_2_route``, ``6_final``,
``eco1``, ``eco``) equals run 52's, the views are the same files, and the
final GDS differs only in the creation dates of its library and its 418
structures. ``signoff run signoff/aclr_engine.toml --only record,slack``
on run 53's build then passed::

   PASS  slack        63 of 63 items passed, 21 s
   PASS  record       4 of 4 items passed, 0 s
   figures: period_ns=7.14 setup_slack_ns=0.099385 hold_slack_ns=0.084287

After the run
-------------

On run 52's build, from 03:31 UTC: ``make acceptance`` beside ``make
power-workloads`` and ``signoff run --release`` of the slice, then ``make
drop-maps`` and ``signoff run --release`` of the top, each with an ``--out``
of its own, the ``--release`` runs from the project's own checkout with
``build/`` linked to run 52's.

All passed, done at 04:07 UTC. ``make acceptance`` passed 14 of 14 checks
on run 52's routed netlists, with the planted macro fault found
(``bist_fault_one_macro``). ``make power-workloads`` passed the power and
drop of the idle and partial-load runs at both levels, with every figure
equal to run 49's (slice idle 0.165 mW and partial 31.693 mW, top 206.48
and 207.27 mW), and ``make drop-maps`` wrote maps equal to the committed
ones byte for byte. ``signoff run --release``::

   SIGNOFF PASS aclr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS aclr_engine: 32 passed; not applicable: frozen, rebuilt

with ``lock`` and ``record`` passing at both levels and ``faults`` and
``levels`` at the top. Since the layouts did not change, the power table
of ``power_recovery.rst`` gains no column.

What was not checked
--------------------

The top's build repeated in runs 51 to 53 on one machine at 8 threads. At
another thread count it was not tried. The slice repeated run 49 in run 52,
and the clean rebuild of release 1.2 reported the same of the slice on
another machine. Nothing else in the design moved, so the open items of release
1.2 stand as listed in the README.
