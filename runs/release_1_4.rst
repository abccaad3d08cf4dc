Release 1.4: run 59
===================

Release 1.4 is release 1.3 with the slice's scan chains re-stitched along
its clock tree, which takes out the hold buffers on its shift paths and
gives their sites to spare cells (implementation manual, Scan chain
recovery; trials in the record Scan chain recovery trials). The top's
layout is release 1.3's, signed off with the recovered slice. Its flow is
commit ``351997a``. The records that follow it are ``runs/``, ``doc/`` and
``README.md``, and one change to the generator of the power table
(``scripts/power_table.py`` and its make target, commit ``6c27ad7``), which
learned to read other sign-off runs and flow variants than ``eco``; it
builds and judges nothing.

Run 59: the release run
-----------------------

Run 59 is a clone of ``351997a`` in a folder of its own, with ``build/`` a
link to an empty folder under ``/var/cache``, and::

   make signoff NUM_CORES=8

from 16:47:11 UTC on 2026-12-23. It rebuilt release 1.3's layouts, ran
the recovery on the slice, signed off the five configurations and ran the
project's own checks and their planted faults on release 1.4's layouts::

   SIGNOFF PASS aclr_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aclr_engine_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS aclr_engine: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS aclr_slice_scan_order: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS aclr_engine_scan_order: 30 passed; not applicable: lock, rebuilt, faults, record

``--record`` wrote the first rows of the two recovery configurations into
``runs/signoff.csv`` and left release 1.3's rows unchanged. The recovery's
figures equal run 58's, which ran the same scripts by hand on run 56's
build.

.. code-block:: text

   [INFO FLW-0970] Scan ECO: 1085 hold buffers on shift paths removed, 17718 um2.
   [INFO FLW-0972] Scan ECO: 326 links between leaves rise in clock arrival, by 0.065 ns at most.
   [INFO FLW-0975] Scan ECO: 140 spare groups, 1820 cells, on a grid of 10 by 14.
   [INFO FLW-0981] Scan ECO: every point outside the macros lies within 146.6 um of each spare function (worst sg13g2_tiehi).
   [INFO FLW-0980] Scan ECO: wires of 4873 nets removed.
   [INFO FLW-0977] Scan ECO: worst shift hold 0.0494 ns at the fast corner on the extraction.
   [INFO FLW-0986] Scan ECO: u_bist/_126_/Y at 315.3 fF of 300 fF gets a buffer.
   [INFO FLW-0985] Scan ECO: fanout6316/X at 286.9 fF of 300 fF, fanout6316 becomes sg13g2_buf_2.
   [INFO FLW-0979] Scan ECO: 3 new or resized cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 slice (run 56)
     - Release 1.4 slice (run 59)
   * - Hold buffers on shift paths (own ``hold_buffers.tcl``)
     - 1,087, 17,750 um2 (and 105 shared with other loads)
     - 3, 49 um2
   * - Hold buffers elsewhere
     - 583, 9,511 um2
     - 688, 11,226 um2 (the 105 shared ones now drive only their other
       loads)
   * - Placed cells, cell area, utilisation (sign-off)
     - 51,823, 776,563 um2, 51.40%
     - 52,674, 774,540 um2, 51.31%
   * - Spare cells
     - none
     - 1,820 in 140 groups, reach 146.6 um
   * - Longest chain
     - 1,221
     - 1,221
   * - Setup, slow corner with OCV (ns)
     - +0.375
     - +0.297
   * - Hold, every corner and mode (ns)
     - +0.057
     - +0.054
   * - Worst hold in shift mode, fast corner (ns)
     - +0.0567
     - +0.0544
   * - Register skew, port skew (ns), clock-pin slew (ps)
     - 0.186, 0.072, 74
     - 0.190, 0.074, 74
   * - Power on the bench workload, typical (mW)
     - 50.43
     - 50.21
   * - Static drop VDD, VSS (%)
     - 0.103, 0.091
     - 0.103, 0.091
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control (%)
     - 86.7, 85.0
     - 86.7, 85.0
   * - Lines, branches covered (%)
     - 98.3, 96.7
     - 98.3, 96.7
   * - Frozen check
     - not applicable
     - 7 of 7 kept; cells added 1,825, removed 1,085, resized 1, moved 0;
       nets rerouted 6,968 (bounds 2,080, 1,085, 0, 7,500)

The top with the recovered slice reads as release 1.3's ECO top but for
hold and power: setup +0.102 ns, hold +0.085 ns (release 1.3: +0.086 ns,
on the old slice's views), register skew 0.130 ns, port skew 0.068 ns,
clock-pin slew 56 ps, 208.18 mW, drop 0.387% (VDD) and 0.376% (VSS),
7,936 cells of 150,922 um2, and zero changes in its frozen check. Its
power reads 0.9 mW under release 1.3's 209.08 mW because the slice
abstract's power is the recovered slice's.

Setup fell by 0.078 ns on the slice's worst path (record Scan chain
recovery trials, run 58): the re-stitched chain takes
``u_detector/power_ctx``'s ``Q`` straight to the next flop's ``SCD``, which
a hold buffer had isolated.

``make signoff`` exited 0 at 20:03:16 UTC, after 3 h 16 min, against 2 h
41 min for run 56. The added time is the recovery's rounds and sign-off,
which run beside the top's flow, and the top's sign-off with the new slice,
which runs after it. No
sign-off was dropped.

Own checks and planted faults
-----------------------------

Inside ``make signoff`` every own check passed on release 1.4's layouts,
and every planted fault was caught, the new ones included (a wrong chain
order, in which chain 1's positions 10 and 11 are swapped, and release
1.3's slice, whose 1,087 shift-path hold buffers miss the limit of 150):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 59
   * - Scan simulation, every chain in the order of the hand-off's files
     - 20,529 of 20,529 flops on complete chains, every flop's bit at its
       position at both levels
   * - Hold buffers on the slice's shift paths
     - 3, 49 um2 (limit fewer than 150); the top has 102 on its own
       chains, for which no limit is set
   * - Four-state after reset
     - no control output unknown
   * - Flat timing with the four slices
     - setup +0.102 ns (slow), hold +0.054 ns (fast); slice clock offsets
       +0.053, +0.073, +0.083, +0.071 ns (release 1.3: +0.046, +0.066,
       +0.077, +0.065)
   * - Register skew
     - slice 0.190 ns; top ``clk`` 0.130, ``reg_clk`` 0.071, ``jtag_tck``
       0.113 ns (limit 0.2)
   * - Slice utilisation
     - 51.3% (the project's band 51 to 55%)
   * - Gated flops
     - 94.14% (19,325 of 20,529)
   * - Power ratios
     - idle 2.3%, partial load 26.8% of full load

Release checks
--------------

On run 59's build, from the project's tree with ``build/`` linked to it::

   signoff run signoff/aclr_slice_scan_order.toml --release -j 4 --out build/signoff/aclr_slice_scan_order_release
   SIGNOFF PASS aclr_slice_scan_order: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/aclr_engine_scan_order.toml --release -j 6 --out build/signoff/aclr_engine_scan_order_release
   SIGNOFF PASS aclr_engine_scan_order: 32 passed; not applicable: rebuilt, faults

``lock`` and ``record`` passed in both. On the same build ``make acceptance``
passed 14 of 14 on the routed netlists of release 1.4, ``make
power-workloads`` passed the power and drop checks of the idle and
partial-load runs at both levels, and ``make drop-maps`` wrote the maps in
``runs/`` (worst drop at full load: slice 1.23 mV VDD and 1.09 mV VSS, top
4.64 and 4.51 mV with the four slices).

Power
-----

Standard-cell power of the whole design (the top's own cells and four
times the slice's own sign-off run, SRAM macros left out), from sign-off's
power check at the typical corner on the bench's runs:

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 56 (release 1.3)
     - Run 59 (release 1.4)
   * - Full load, whole design (mW)
     - 196.17 (clock network 54.40, 27.7%)
     - 195.28 (clock network 54.52, 27.9%)
   * - Full load, one slice (mW)
     - 47.20 (clock 12.19)
     - 46.98 (clock 12.22)
   * - Idle, whole design (mW)
     - 5.42 (clock network 4.67)
     - 5.42 (clock network 4.67)
   * - Partial load, whole design (mW)
     - 128.41 (clock network 37.16)
     - 127.85 (clock network 37.23)
   * - Partial load, one slice (mW)
     - 30.72
     - 30.58

The slice's full-load power fell by 0.22 mW: the removed buffers switched
with their flops' data, and the spare cells, tied off, draw only leakage.
Its clock network rose by 0.03 mW.

``make power-table RUN=59`` did not write ``runs/power_run59.json``. It
read the power above (``runs/power_run56.json`` holds run 56's), then its
walk of the top's clock network stopped with ``the walk from clk reached
no register``: the top's ``scan_order`` database is read from DEF and LEF
without Liberty (``flow/scripts/slice_abstract.tcl``), so its masters
carry no sequential flag, and the walk counted every flop as a logic pin.
The figures above were read from the same sign-off reports by the table's
own power step. The fix, reading the Liberty in that script, changes a
flow script and waits for the next release.

Not checked
-----------

The recovered slice's spare cells have no test of a metal-only change; the
reach figure (146.6 um) is the only check of their spread. The power table's
cell and clock figures of the top are missing for run 59 (above). Every
other figure of this record was read from run 59's build.
