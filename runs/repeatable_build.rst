Repeatable top build: runs 50 and 51
====================================

A clean rebuild of release 1.2 (commit ``e6d5c59``) at 8 threads on another
machine signed off both levels, and its slice repeated run 49 to the last
digit, but its top did not. It read setup +0.250 ns at the slow corner
with OCV, against run 49's +0.099 ns on the same path
(``u_mbist_ctrl/bist_busy`` to ``u_reg_port/core_rdata_q[10]``), with 7,833
routed cells before the closure ECO against 7,902, so ``signoff run --only
record`` of it against ``runs/signoff.csv`` failed. The same rebuild
stopped in ``fault-tap-release``, because ``build/`` was a link out of the
checkout. Those figures were reported from that machine. Runs 50 and 51
below were made here.

Method
------

Each run is a clone of the commit with ``build/`` a link to a folder under
``/var/cache``, holding a copy of run 49's routed slice, its views and the
platform copy, and runs ``make top NUM_CORES=8``. The database of every
stage is then reduced to a sorted digest by ``scripts/database_digest.tcl``
(every instance with its master, place, orientation and status, every net
with its pins, route guides, and wire length and shape count), and the
digests of two builds are compared stage by stage.

Run 50: two builds of ``e6d5c59``
---------------------------------

Two builds ran side by side, one of them with the slice's whole sign-off
(``-j 4``) beside it, as in ``make signoff``. Against each other and
against run 49, the digests of ``2_floorplan``, ``3_3_place_gp``,
``3_4_place_resized`` and ``3_5_place_dp`` are equal. The first that
differs is ``4_1_cts``, in all three pairs, and only in the names of two
or three buffers of the top's clock spine and their nets. Against run 49, the first
build reads::

   < inst spine_trunk_node_329 sg13g2_buf_16 4423200 124740 R0 PLACED
   < inst spine_trunk_node_330 sg13g2_buf_16 4741440 117180 R0 PLACED
   ---
   > inst spine_trunk_node_329 sg13g2_buf_16 4741440 117180 R0 PLACED
   > inst spine_trunk_node_330 sg13g2_buf_16 4423200 124740 R0 PLACED

and the second build swapped ``spine_trunk_node_329`` and
``spine_trunk_node_331`` instead. Places, masters
and connections are the same, and so is the digest of global routing
(``5_1_grt``) apart from those names. Detailed routing then diverged in its
first pass, which read 1,017 and 1,010 violations at 30% of the die
against run 49's 1,015, and 6,482 and 6,535 at its end against 6,494.
Both builds were stopped there.

Cause
-----

The spine script (``flow/scripts/clock_spine_top.tcl``, crowded nodes)
adds a buffer beside each clock node that drives more than eight cells, and
took those nodes' nets from ``lsort -unique`` of the net objects. Tcl sorts
the objects' handles as strings, and a handle holds the object's address,
which changes from run to run. So the buffers were created, and numbered,
in an order that changed with the memory layout. The names and the order
of creation then change the order in which the later steps take the nets,
and detailed routing, the ECO and sign-off followed. Run 49's fall from run
48's +0.291 ns on that path was put down to the ECO's load margin, which
came between them. This variation may account for part of it, and the two
were not separated.
The closure ECO (``flow/scripts/eco.tcl``, reroute the touched nets)
sorted the nets that it reroutes the same way.

No other step was seen to vary. Every other ``lsort`` in the flow's and the
checks' scripts sorts names, numbers or coordinates.

Fix
---

Commit ``91b58c7`` takes the nets in both places in order of name. The
slice's spine is a different script and has no such loop.

Run 51: the fix from run 49's slice
-----------------------------------

One build of ``91b58c7`` ran from 01:07 to 01:46 UTC on 2026-12-23, beside
the release run's slice build. Its spine named the three buffers as run 49
had, and every stage's digest equals run 49's, from ``2_floorplan``
through ``6_final`` and both closure ECO rounds (``eco1``, ``eco``).
Detailed routing read 6,494, 960, 746, 13, 1, 1 and 0 violations in its
first passes, as run 49 did, the ECO took the same 14 drivers (FLW 936),
and ``runs/aclr_engine_route_summary.txt`` of the two runs is the same
file. The top's LEF and its Liberty at all three corners are the same files
as run 49's. The final GDS differs only in the creation dates of its
library and its 418 structures (BGNLIB and BGNSTR records, compared record
by record). So at 8 threads every tool step of the top repeated once its
input did, beside another job's load, and no step had to run on one
thread. ``make fault-tap-release`` passed in the same clone, through the
link.

.. list-table::
   :header-rows: 1

   * - Stage digest against run 49
     - Run 50, first build
     - Run 50, second build
     - Run 51
   * - ``2_floorplan`` to ``3_5_place_dp``
     - equal
     - equal
     - equal
   * - ``4_1_cts``
     - 2 buffers and nets renamed
     - 2 buffers and nets renamed
     - equal
   * - ``5_1_grt``
     - those names only
     - those names only
     - equal
   * - ``5_2_route``, first pass (violations)
     - 6,482
     - 6,535
     - 6,494, as run 49
   * - ``6_final``, ``eco1``, ``eco``
     - stopped
     - stopped
     - equal
