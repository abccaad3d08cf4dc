Slice hold and top port skew after run 34
=========================================

Run 34 left two sign-off misses: the slice's hold at -0.042 ns at the fast
corner behind the ECO's second round of clock buffers, and one port register
of the top 12 ps outside the port skew limit. Both were fixed in the closure
ECO and tried on run 34's layouts before the next whole run.

Slice hold (run 37)
-------------------

Commit ``a4133a6`` counts only the clock pins of registers and macros as
slow, as sign-off does, so a later round no longer buffers the inputs of an
earlier round's buffers. Run 36 tried it at 4 threads. Run 37 repeated the
two rounds at 8 threads, the thread count of ``make signoff``, on the
release's routed slice, whose global route guides are identical to those of
the new clean run (same checksum). The first round added 5 clock buffers,
sized 3 drivers over their load limit and inserted 22 hold buffers. The
second round found nothing to do::

   [INFO FLW-0927] ECO: 0 drivers over their load limit repaired.
   [INFO FLW-0922] ECO: 0 new or resized cells.
   [INFO RSZ-0098] No setup violations found

Sign-off's parasitics, slack, electrical, clocks and antenna checks on the
result passed, with ``setup_slack_ns=0.1547 hold_slack_ns=0.049701``.

Top port skew (run 38)
----------------------

In run 34 the top's port register ``u_core_reset/meta_q`` (the ``rst_n``
synchroniser) saw the clock at 5.845 ns against the port registers' mean of
5.333 ns at the slow corner, 0.512 ns against the limit of 0.5 ns. Its clock
path in sign-off's timing ends::

   3  0.47  0.75  0.52  12.27 ^ clock_delay_4372571/X (sg13g2_buf_4)
   1  0.01  0.06  0.31  12.58 ^ u_core_reset/eco_clock_194112/X (sg13g2_buf_8)
   2  0.01  0.03  0.11  12.69 ^ u_core_reset/eco_clock_273926/X (sg13g2_buf_8)

The leaf net of ``clock_delay_4372571`` reaches three sparse registers of
the strip at x = 121, 378 and 2,267 um from a buffer at x = 572 um, 2.1 mm
of wire with 0.47 pF on an ``sg13g2_buf_4``. Its 0.75 ns edge slows the
buffer itself and the ECO buffer below it. The ECO now sizes the driver of
every clock net with a sink slew over 0.15 ns one step at a time, up to
``sg13g2_buf_16``, before it buffers any sink (commit ``c9974cd``, top only).
Sizing keeps the routed wire, so the extracted parasitics still describe
the net.

Run 38 ran the second ECO round of ``c9974cd`` on run 34's top after its
first round, at 4 threads, with sign-off's extraction of that layout::

   [INFO FLW-0929] ECO: 6 sizing steps on clock tree drivers.
   [INFO FLW-0921] ECO: 6 clock pins of u_sample_dist/eco_leaf_40_net3845, 3 of them slow, get 3 buffers.
   [INFO FLW-0922] ECO: 37 new or resized cells.

Run 34's own second round had added 27 clock buffers at this point, most of
them ahead of earlier buffers, which ``a4133a6`` no longer does.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - Run 34
     - Run 38
   * - Port skew, ``clk``
     - 0.512 ns (``u_core_reset/meta_q``)
     - 0.270 ns (``u_sample_dist/spacing[1]``)
   * - Setup slack
     - +0.123 ns
     - +0.064 ns
   * - Hold slack (fast)
     - +0.054 ns
     - +0.089 ns
   * - Electrical
     - pass
     - pass

The trial's clocks check failed only because the pending row for the port
skew no longer matched a miss. Neither trial ran DRC, LVS, the bench or the
drop analysis, and both read views or layouts of run 34. The new whole run
is recorded separately.
