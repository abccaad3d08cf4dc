Scan chain recovery trials (run 57)
===================================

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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 56)
     - Run 57, last second round
   * - Hold buffers on shift paths (``hold_buffers.tcl``)
     - 1,087 (MISS, limit under 150)
     - 3 (two ahead of the ``scan_in[0]`` and ``[1]`` port buffers, one new)
   * - Hold buffers elsewhere
     - 688 (105 of them shared with scan inputs)
     - 688
   * - Cells, area, utilisation
     - 51,827, 1,090,404 um2, 51.40%
     - 52,733, 1,088,757 um2, 51.33%
   * - Spare cells
     - none
     - 1,820
   * - Own scan simulation, chain order
     - not run
     - every chain and every flop's position pass, on the first second
       round's netlist (``build/work/checks14``)

Not run: the top's sign-off with the recovered slice (its first attempt
showed that the top must be streamed again with the new slice GDS and carry
its new abstract, which ``make top-scan-order`` now does), ``make
power-table``, the power workloads, flat timing and level figures on the
recovered slice, and ``make signoff`` as a whole.
