Closure ECO on sign-off's extraction
====================================

The closure pass left the top 1.128 ns short of setup and both levels with
clock, load and slew misses. This pass read the worst paths of that layout,
fixed the top's cause in placement, and moved the rest of the repairs into
the closure ECO, which judges the routed layout on sign-off's own
extraction. Every run used ``OR_SEED=17``. The trials ran beside the release
run at 3 or 4 threads, so their routes are not the ones that an 8-thread run
gives, and their figures come from ``signoff run --only
slack,clocks,electrical,antenna``, not from a whole run.

Cause of the top's setup miss
-----------------------------

The worst path started at slice 2's ``cfg_ack`` and crossed 1.5 mm of strip
to the global registers. The slice drives its outputs from small cells, and
placement had estimated the wire well below its extracted load, so no
buffer was added::

     2  498.4842    3.1495    5.2380    8.8100 ^ u_slice2/cfg_ack (aclr_slice)
     ...
                                      -1.1278   slack (VIOLATED)

The same report showed the slices clocked 0.4 to 0.6 ns after the top's
registers. The tree stage had balanced them on estimated wires, which read
the top's own tree at a mean of 5.885 ns and the routed layout at 4.821 ns.

Two fixes went into the top's flow (commit ``1d2d8a9``):

* ``resize_top.tcl`` puts an ``sg13g2_buf_4`` at every slice output with a
  load more than 100 um away, before repair: 374 buffers, placement slack
  +0.056 ns against +0.023 ns.
* The closure ECO changes the delay cells ahead of each slice gate until the
  slice's mean clock lies within 50 ps of the top's registers' mean.

Trials on the top
-----------------

The top was routed again with the flow of ``1d2d8a9`` (runs 26 and 27). Its
base layout reads -0.334 ns of setup on the flow's extraction, where the
closure pass read -0.799 ns, and the input register path is now the worst.

.. list-table:: Top, sign-off's slack, clocks and electrical checks
   :header-rows: 1

   * - ECO
     - Setup (ns)
     - Hold (ns)
     - Port skew (ns)
     - Clock-pin slew
     - Electrical
   * - closure pass, hold only
     - -1.128
     - -0.012
     - 0.892
     - 486 ps, 15 pins
     - 16 slew, 3 load, 3 fanout
   * - ``1d2d8a9``: slice offsets, hold 0.03 ns
     - -0.129
     - -0.091
     - 0.684
     - 342 ps, 10 pins
     - 1 load (602.5 fF), 3 fanout (16)
   * - and early leaves, clock groups, loads, hold 0.05 ns
     - -0.082
     - +0.043
     - pass
     - pass
     - pass
   * - and setup by sizing (the ECO as committed)
     - +0.110
     - +0.042
     - 0.458
     - 87 ps
     - pass

With ``1d2d8a9`` the slice offsets fell from 0.910, 1.038, 0.975 and 0.587 ns
to within 11 ps, as the ECO measures them (view tree plus pin arrival). The
rest of the misses had three causes, each fixed in the ECO:

* The sample input registers saw the clock 0.89 ns before the mean, because
  the tree stage had balanced their leaves on estimated wires. The ECO now
  gives every leaf more than 0.3 ns early a buffer ahead of its registers,
  round by round (124 buffers). Port skew went from 0.684 to 0.458 ns.
* The ECO's single buffer at the centre of a net's slow clock pins had been
  put among registers spread along the strip (the per-slice ``smp_valid``
  stages), which stayed at 342 ps. Slow pins are now grouped within 150 um,
  a buffer each, and a clock net with more than 8 sinks is split into groups
  of at most 8, which also removed the three fanout misses.
* Two gate enables still missed, one through an ``sg13g2_buf_1`` driving
  233 fF at 1.47 ns of slew::

         6  232.8302    1.4698    1.5005    8.7854 ^ fanout1481/X (sg13g2_buf_1)
                                          -0.0825   slack (VIOLATED)

  Setup is now repaired by resizing only (``repair_timing -setup`` without
  buffering, cloning or pin swaps): 18 cells were sized up and the session
  read -0.138 ns before and +0.019 ns after. A full setup repair had judged
  the ECO's new nets by wire load models in the closure pass.

The worst setup path of the last trial is an enable from the global
registers into a clock gate of the collector (+0.110 ns); the worst hold
is ``m_axis_tready`` into the skid buffer at the fast corner (+0.042 ns).
These trials kept the slice views of the closure pass.

Trial on the slice
------------------

The slice's ECO was run on the closure pass's routed slice with the load
step, clock pins split above 0.15 ns and hold repaired to 0.05 ns (run 31).
Four drivers were over their load limit: ``u_detector/power[2]`` became an
``sg13g2_sdfrbpq_2``, ``fanout6348`` an ``sg13g2_buf_2``, and
``u_delay_ram1/_272_`` and ``u_bist/_126_``, whose functions have no stronger
size, got a buffer beside them. Sign-off's slack, clocks and electrical
checks then passed: setup +0.130 ns (the detector's merge count), hold
+0.028 ns at the fast corner, against -0.135 and -0.007 ns before.

The committed ECO was then run on the release run's routed slice (run 32,
4 threads). It upsized ``u_detector/power[32]``, ``u_detector/power[33]`` and
``fanout6343``, found no setup miss and inserted 7 hold buffers. Sign-off's
clocks check then passed, but hold read -0.053 ns at the fast corner on 17
endpoints (``u_detector/square_q[9]`` to ``power[10]``), and
``u_delay_ram1/_272_/Y``, whose net the ECO had rerouted, carried 324.8 fF.
The new clock buffers' nets have no extracted parasitics when hold is
repaired, so the repair saw their registers' clocks early; a second
extraction and hold repair inside the ECO is the next step.

What was not run
----------------

No whole sign-off run, no own check and no view was made of the trial
layouts, and the top trials read the closure pass's slice views. The slice
trial ran before the setup sizing and the clock groups were added to the
ECO. The figures of the release are those of the ``make signoff`` run on
``1d2d8a9``, which has the first two fixes only (``release.rst``).
