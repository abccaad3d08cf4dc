Scan chain recovery trials (runs 57 and 58)
===========================================

Run 57 ran the recovery (``flow/scripts/eco_scan_order.tcl``) on run 56's
build, release 1.3's slice after its closure ECO, at 8 threads, by hand with
the arguments of ``make slice-scan-order``. It is not signed off.

First round
-----------

Every trial removed the same 1,085 hold buffers whose outputs reach only
``SCD`` pins (17,718 um2, message FLW 970) and gave chains of 1,221, 1,221,
1,221 and 1,220 flops. In the last trial 326 links between leaves rise in
clock arrival, by 0.065 ns at most, 140 spare groups of 13 cells were placed
with every function within 146.6 um of every point outside the macros
(FLW 981), three chain ends got a ``scan_out_drive`` buffer, 4,873 nets lost
their wires and 111 diodes were added. Two earlier trials left spare tie
nets that sign-off's extraction read as open (two, then one), where a
two-input cell had both inputs on one tie net; each input now has its own
tie net. One trial stopped at ``check_placement`` (DPL-0011) on the spares'
padding, which is now cleared before fill.

Second round
------------

On sign-off's extraction of the first round the worst shift hold was
+0.0494 ns at the fast corner (FLW 977), and hold repair added one buffer.
Sign-off of that result failed only on ``u_bist/_126_/Y`` (315.3 fF against
300 fF at the slow corner) and on ``frozen`` ``logic`` (4,303 re-stitched
inputs), which the configuration now leaves out. The next second round added
``repair_design -cap_margin 5`` for the load: it inserted 48 buffers in 34
nets, and sign-off then failed.

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -1.3224 ns, u_scheduler/ctx_active[1]
         to u_filter/g_lane[2].u_mac_q/_4767__part1/GATE; 12 of 10545 endpoints miss
   FAIL  electrical  capacitance: fanout9245/X 474.9 fF (at most 300),
         u_bist/_126_/Y 315.7 fF; slew: 9 pins over, worst 3.037 ns (at most 2.507)
   FAIL  goals  nets_rerouted: 7046 (at most 6500)
   ERROR record  no row for aclr_slice_scan_order

``repair_design`` split nets into new buffer stages, one of which now drives
a clock gate's enable, as the closure ECO had found on the 1.0 slice; it is
the wrong repair here. The next step is the closure ECO's own load step
(the driver's next size, or one buffer beside it) for drivers within 5% of
their limit, in place of ``repair_design``.

Run 58
------

Run 58 repeated the second round from run 57's first round and its
extraction, with the closure ECO's load step in place of ``repair_design``
(commit ``351997a``, 8 threads). Two drivers were within 5% of their limit
and the hold repair added one buffer.

.. code-block:: text

   [INFO FLW-0977] Scan ECO: worst shift hold 0.0494 ns at the fast corner on the extraction.
   [INFO FLW-0986] Scan ECO: u_bist/_126_/Y at 0.3 fF of 0.30000 gets a buffer.
   [INFO FLW-0985] Scan ECO: fanout6316/X at 0.3 fF of 0.30000, fanout6316 becomes sg13g2_buf_2.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0980] Scan ECO: wires of 6 nets removed.

(The load messages printed picofarads as femtofarads; they now print both
figures in fF.) Sign-off of the slice then failed only on ``goals`` and on
``record``, which needs the first ``--record`` run:

.. code-block:: text

   FAIL  goals  nets_rerouted: 6968 (at most 6500)

The frozen check counts the nets that disappear with the removed hold
buffers. A comparison of the released and the recovered database, net by
net (pins and wire length), found 425 new nets, 4,457 with changed pins,
902 with the same pins and a new wire, and 1,085 gone: 6,869 of the 6,968.
The bound's derivation had left the 1,085 out, so it was raised to 7,500
(implementation manual, Scan chain recovery). With it the slice's sign-off
passed every check but ``record`` (30 passed).

The top's first sign-off with the new slice failed ``macros``: its database
held both the released and the new obstructions of ``aclr_slice``, since
``dbBox_destroy`` does not remove a master's obstructions. ``make
top-scan-order`` now reads the top again from its DEF with the new LEF and
takes the core area from the released database (``read_def`` takes it from
the rows, which cover only the strip, and ``frozen`` ``outline`` failed on
that in a quick run). The top's sign-off then passed every check but
``levels`` (the slice's report still said FAIL for its missing record) and
``record``, with every ``frozen`` item and every goal at zero changes.

Setup at the slow corner fell from +0.375 to +0.297 ns on the slice's worst
path, ``u_detector/power_ctx`` to ``u_detector/acc_sum[64]``. The
re-stitched chain now takes ``power_ctx``'s ``Q`` straight to the ``SCD``
pin of ``u_detector/power[28]``, which in release 1.3 hung behind a hold
buffer, so that ``Q`` net gained a pin and wire.

The project's own checks passed on run 58's layouts (``build/work/checks15``,
with copies of the two sign-off extractions): scan simulation of every
chain with every flop's bit at its position in the order files, four-state,
flat timing with the four slices in every mode and corner (worst setup
+0.102 ns, hold +0.054 ns at the fast corner), utilisation 51.3%, idle
2.3% and partial load 26.8% of full load, 94.14% of flops gated. The
planted faults were not run on these layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 56)
     - Run 57, last second round
     - Run 58
   * - Hold buffers on shift paths (``hold_buffers.tcl``)
     - 1,087 (MISS, limit under 150)
     - 3 (two ahead of the ``scan_in[0]`` and ``[1]`` port buffers, one new)
     - 3, 49 um2 (pass)
   * - Hold buffers elsewhere
     - 688 (105 of them shared with scan inputs)
     - 688
     - 688, 11,226 um2
   * - Placed cells, cell area, utilisation (sign-off)
     - 51,823, 776,563 um2, 51.40%
     - 52,733, 1,088,757 um2 with macros, 51.33%
     - 52,674, 774,540 um2, 51.31%
   * - Spare cells
     - none
     - 1,820
     - 1,820
   * - Longest chain
     - 1,221
     - 1,221
     - 1,221
   * - Setup, slow corner (sign-off)
     - +0.375 ns
     - -1.322 ns
     - +0.297 ns
   * - Worst hold in shift mode, fast corner (sign-off)
     - +0.0567 ns
     - not signed off
     - +0.0544 ns
   * - Slice power, bench workload (sign-off, typical)
     - 50.43 mW (clock 12.19)
     - not run
     - 50.21 mW (clock 12.22)
   * - Frozen check
     - not applicable (released layout)
     - failed ``logic``
     - 7 of 7; cells added 1,825, removed 1,085, moved 0, resized 1,
       nets rerouted 6,968
   * - Own scan simulation, chain order
     - not run
     - every chain and every flop's position pass, on the first second
       round's netlist (``build/work/checks14``)
     - every chain and every flop's position pass

Not run on runs 57 and 58: ``make power-table``, the power workloads, the
planted faults on the recovered layouts, and ``make signoff`` as a whole,
which release 1.4 runs from a clean checkout.
