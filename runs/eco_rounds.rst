Closure ECO in two rounds
=========================

The committed ECO of ``7e1141c`` left the release's slice with hold misses
behind its own new clock buffers, and flat timing saw the slices clocked up
to 0.21 ns before the top. This pass ran the ECO twice on each level, with
sign-off's extraction of the first round's layout read by the second, took
the slices' clock latency from their flip-flops' mean, and made a new run of
both levels from the ECO on (run 34). Every run used ``OR_SEED=17``.

How run 34 was made
-------------------

The run is not a clean-checkout ``make signoff``. It started from a clone of
``7f3b100`` whose build held the release run's slice up to ``6_final``: the
slice's flow through routing has had no change since ``1d2d8a9``, and at a
fixed thread count it repeats exactly. From there the make targets of
``make signoff`` ran at 8 threads: ``slice-eco`` and ``slice-views`` (06:00 to
07:15 UTC), the slice's whole sign-off with ``--record`` beside ``make top``
from synthesis (08:00 to 09:10), the top's whole sign-off with ``--record``,
``make handoff`` and the own checks beside it (from 09:17). The run stopped
twice to bring the pending list up to the layouts at hand (commits
``311a5e6`` and ``b94f6e1``), after sign-off's slack, clocks and electrical
checks on each level's ECO output, because a pending row under which
nothing fails is itself a failure. The top was started twice before and
stopped both times, first for a third ECO round of the slice and then when
that round was dropped (below); neither start reached routing, and run 34's
top is the one started at 08:00. Those commits and ``4d65c7d`` and
``c35a1f4`` (manual, bench) change no input of the flow, and the
records below are of ``b94f6e1``.

Causes and fixes
----------------

* New nets without parasitics. A round's hold repair reads sign-off's
  extraction of its input layout, but the clock buffers that the same round
  adds have none, so their registers look early. The ECO now runs twice,
  and sign-off extracts the first round's layout (``eco1``) for the second.
* Slice latency. The ECO and the top's tree took a slice's latency as the
  midpoint of its view's shortest and longest clock tree path, 2.189 ns at
  slow on the release's slice, whose flip-flops' mean is 2.031 ns. The view
  stage now writes that mean beside each view (``aclr_slice_slow.latency``),
  and the top's own mean is taken over its flip-flops as flat timing takes
  it.
* The flat timing fault. Its criterion asked for a worst path that starts and
  ends in the top, and with the slice's output buffers the planted load's
  worst path starts at a slice's ``cfg_ack``. It now asks for a miss of more
  than 1 ns whose worst path passes through the register decode. On the
  release's data the target passed (-21.092 ns, through
  ``u_global_regs``), and the criterion fails on a miss of -0.154 ns.

The ECO rounds
--------------

.. list-table:: What each round changed (``6_eco.log`` of each variant)
   :header-rows: 1

   * - Level, round
     - Clock buffers
     - Loads
     - Setup sizing
     - Hold buffers
     - Nets rerouted
   * - slice, 1
     - 23 on 14 nets
     - 3 upsized
     - none needed
     - 7
     - 63
   * - slice, 2
     - 19 on 11 nets
     - 1 buffer (``u_delay_ram1/_272_``)
     - 1 cell
     - 82 (34 endpoints)
     - 202
   * - top, 1
     - 94 leaf buffers, 35 on 21 nets
     - none
     - 3 cells
     - 138 (134 endpoints)
     - 483
   * - top, 2
     - 21 leaf buffers, 28 on 16 nets
     - none
     - 3 cells
     - 1
     - 101

The top's first round balanced the slices to within 21 ps of its own mean as
it measured them; the second, reading the first round's extraction, found
them 0.09 to 0.17 ns early, because the first round's leaf buffers had made
the top's own flip-flops later, and balanced them again to within 47 ps.

Sign-off of run 34
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``aclr_slice``
     - SIGNOFF OPEN, 27 passed
     - slack: hold -0.042 ns at fast on 3 endpoints
       (``pin_gate_run[0]`` into ``u_detector/trace_addr[3]``)
   * - ``aclr_engine``
     - SIGNOFF OPEN, 27 passed
     - clocks: port skew 0.512 ns against 0.5 ns on
       ``u_core_reset/meta_q`` (5.845 ns against the mean 5.333 ns); levels

.. list-table:: Figures, release 1.0 against run 34
   :header-rows: 1

   * - Figure
     - Slice, 1.0
     - Slice, run 34
     - Top, 1.0
     - Top, run 34
   * - setup slack, slow (ns)
     - +0.248
     - +0.014
     - -0.154
     - +0.123
   * - hold slack (ns)
     - -0.019
     - -0.042
     - +0.049
     - +0.054
   * - clock-pin slew, port skew
     - 199 ps (miss), met
     - met, 0.441 ns
     - 367 ps, 0.666 ns
     - met, 0.512 ns
   * - loads and fanout
     - 2 loads over
     - met
     - 1 load, 3 fanouts over
     - met
   * - mutants (all / control)
     - 26 / 17
     - 26 / 17
     - 25 / 19
     - 27 / 20
   * - static drop VDD / VSS
     - 0.216 / 0.173 %
     - 0.221 / 0.176 %
     - 0.477 / 0.464 %
     - 0.480 / 0.467 %
   * - power at full load, typical
     - 61.87 mW
     - 62.24 mW
     - 258.5 mW
     - 260.73 mW

DRC and LVS are clean at both levels (the top's deck took 2,972 s). The top's
worst setup path is an enable from the collector into a slice clock gate's
enable (+0.123 ns), and its mutants rose to 27 of 30 with the bench's new
monitor of the macros' enables (``test=idle`` now catches two delay line
BIST enables and a trace memory read enable held high).

The slice's hold miss is behind its second round's clock buffers: the
capture clock of ``u_detector/trace_addr[3]`` passes two ECO buffers in
series ahead of the detector's clock gate (``u_detector/eco_clock_09681``,
``u_detector/eco_clock_09651``) and two more on the tree above, and arrives
0.62 ns after the launch clock of the port register::

     1   10.2121    0.0185    0.1521    1.2462 ^ u_detector/eco_clock_09681/X (sg13g2_buf_8)
     1   10.7201    0.0132    0.0461    1.2923 ^ u_detector/eco_clock_09651/X (sg13g2_buf_8)
     1   19.8032    0.0587    0.0940    1.3863 ^ u_detector/_9485_/GCLK (sg13g2_slgcp_1)
                                       -0.0424   slack (VIOLATED)

A third round and its cause
---------------------------

A third round on the slice (trial, same settings) added 18 more clock
buffers, and sign-off read setup -0.057 ns (``u_delay_ram1/u_macro``
``B_DOUT[30]``) and hold -0.037 ns (``trc_req`` into its port register),
worse than after two. The slow pins that it buffered were the inputs of the
earlier rounds' buffers on long tree nets, such as
``clknet_4_6_0_clk_regs``, whose four sinks lie 1.4 mm apart (0.180 to
0.364 ns of slew at slow). A buffer at such a pin adds a stage and leaves
the wire. Sign-off judges the clock pins of registers and macros only, and
a slow buffer input shows as delay at the buffer's output, so commit
``a4133a6`` counts only those pins as slow. A trial of the two-round ECO
with that rule on the same slice (4 threads) added 5 clock buffers and 22
hold buffers in the first round and changed nothing in the second.
Sign-off's slack, clocks, electrical and antenna checks then passed on it:
setup +0.155 ns, hold +0.050 ns. No whole run of ``a4133a6`` has been made.

Own checks of run 34
--------------------

The own checks ran on run 34's routed data beside the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 20 of 20 chains, 20,529 of 20,529 flops on a complete chain
   * - four-state
     - no control output unknown after reset
   * - flat timing
     - setup +0.014 ns (``u_slice2/u_delay_ram1`` read data), hold -0.040 ns
       at fast inside slice 2 (the slice's own miss, pending); slice clock
       offsets -0.094, -0.154, -0.153 and -0.133 ns against 0.2 ns
   * - level figures
     - slice utilisation 53.5 %; clock skew slice 1.187 ns (1.928 to
       3.115 ns) and top 1.066 ns (4.967 to 6.034 ns) against 0.2 ns,
       pending
   * - gated flops
     - 94.14 % (19,325 of 20,529)
   * - power ratios
     - stopped: the check simulated the bench with the kit's macro files,
       and the bench failed because it saw none of its 48 enable monitors
       (``BENCH FAIL 0 SRAM ports watched``). With the bench's own models
       (commit ``9bb3067``) it ran again on the same data: idle 2.7 % (7.758 of 285.812 mW of
       standard cells), partial load 27.3 % (78.085 mW)
   * - acceptance
     - 14 of 14 on run 34's routed netlists (``make acceptance``)

The planted faults of scan, four-state, flat timing (-23.209 ns, through
``u_global_regs``), level figures and gated flops were caught. The power
ratio fault stopped with its check and ran again after it: ``MISS
aclr_engine.power_idle_ratio: 26.5% of full load``, caught.

The ECO's estimate of the slices' offsets still reads about 0.1 to 0.15 ns
later than flat timing (within 47 ps against -0.094 to -0.154 ns), now with
the flip-flops' mean on both sides; the cause is not found.

What was not run
----------------

The run reused the release run's slice up to routing instead of rebuilding
it, and the top's figures are of layouts that the pending list was fitted
to during the run. The trials ran at 4 threads beside the run, so their
routes differ from those of an 8-thread run.
