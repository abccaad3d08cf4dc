Release 1.0 run
===============

``make signoff`` ran on a clean clone of commit ``1d2d8a9`` with an empty
home folder and no build folder, started at 00:11 UTC on 21 December 2026.
It rebuilt the slice from synthesis to GDS, its closure ECO and views, ran
the slice's whole sign-off beside the top's flow, then the top's whole
sign-off, the hand-off views and the project's own checks. The flow ran at 8
threads with ``OR_SEED=17``.

.. list-table:: Sign-off of the release run (``signoff run ... --record``)
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failed
   * - ``aclr_slice``
     - SIGNOFF OPEN, 25 passed
     - slack (hold -0.019 ns at fast, one scan link), clocks (199 ps on one
       clock pin at typical), electrical (two pins at 306.7 and 306.4 fF
       against 300 fF)
   * - ``aclr_engine``
     - SIGNOFF FAIL, 24 passed
     - slack failed (setup -0.154 ns, 3 endpoints, not on the pending list);
       clocks (port skew 0.666 ns, clock-pin slew 367 ps on 10 pins),
       electrical (614.8 fF on one pin, three clock buffers at fanout 16),
       mutants (25 of 30) and levels open

The lock check had nothing to compare in the clean clone and reads N/A. DRC
and LVS are clean at both levels (the top's deck took 3,118 s).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, slow (ns)
     - +0.248
     - -0.154
   * - hold slack (ns)
     - -0.019 (fast)
     - +0.049
   * - power at full load, typical (mW)
     - 61.87
     - 258.5 with the four slices
   * - static drop, VDD / VSS
     - 0.216 % / 0.173 %
     - 0.477 % / 0.464 %
   * - placed cells, cell area
     - 52,094, 819,858 um2 (53.4 %)
     - 9,020, 173,406 um2
   * - mutants caught (all / control)
     - 26 of 30 / 17 of 20
     - 25 of 30 / 19 of 20
   * - coverage (lines / branches)
     - 98.3 % / 96.7 %
     -

The slice of this run is not the closure pass's slice. The slice's RTL
changed in assertions only after that slice was synthesised (commits
``2b9d0b8``, ``4d8f096`` and ``1db797f``), and this run's synthesised netlist
differs from that slice's, so placement and routing differ too. The slice's
misses moved with them: setup now passes with +0.248 ns, and one hold link,
one clock pin and two loads miss.

The top's worst path runs from the MBIST busy flag through the global
registers' read multiplexer into the register port, and ends in an
``sg13g2_o21ai_1`` that drives 87 fF at 1.33 ns of slew::

     1   87.4611    1.3267    1.2057   11.3393 ^ u_global_regs/_0831_/Y (sg13g2_o21ai_1)
                                       -0.1545   slack (VIOLATED)

Its pending row had been removed in ``1d2d8a9`` on the expectation that the
slice output buffers and the slice clock balance would close the top's
setup; they moved it from -1.128 to -0.154 ns, and the row's absence turns
the top's verdict into FAIL. The closure ECO of commit ``7e1141c`` resizes
on such paths (``closure_eco.rst``), but it was not part of this run.

The hand-off views were built for both levels, with sign-off's SPEF at the
three corners.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 20 chains, 20,529 of 20,529 flops on a complete chain
   * - four-state after reset
     - pass, no control output unknown
   * - slice utilisation
     - pass, 53.4 % of 2,121,295 um2
   * - clock skew, clk
     - miss: slice 0.899 ns (1.922 to 2.821 ns), top 1.369 ns; reg_clk
       0.064 and jtag_tck 0.114 ns pass
   * - flops behind clock gates
     - pass, 94.14 % (19,325 of 20,529)
   * - idle / full load
     - pass, 2.6 % (7.44 against 283.29 mW of standard cells)
   * - partial / full load
     - pass, 27.2 % (77.09 mW)
   * - flat timing
     - stopped in the run: its count of slice copies matched the 374 slice
       output buffers too and read 378

The flat timing script now counts cells whose reference is the slice, and
was run again by hand with the same netlists and sign-off's parasitics, one
session per mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - every driver annotated
     - pass in all nine sessions
   * - flat setup, slow
     - miss, -0.154 ns (func and bist), the top's path
   * - flat hold
     - -0.020 ns at fast inside slice 0 (the slice's own scan link);
       slow +0.056 ns, typical +0.022 ns
   * - slice clock offsets against the top
     - -0.165, -0.206 (miss), -0.139 and -0.100 ns, limit 0.2 ns

The slices now run slightly early. The ECO balances each slice to its pin's
arrival plus the middle of its view's clock tree paths, and flat timing reads
the slice registers' mean about 0.15 ns earlier than that.

The planted faults of the own checks were caught for scan shift, four-state,
level figures, power ratios and gated flops. The flat timing fault stopped on
the same count of slice copies. Run by hand with the corrected count, its
planted load (989 nets of ``u_global_regs`` at 20 times their capacitance)
reads -21.092 ns, but the worst path starts in slice 0's scheduler
(``u_slice0/u_scheduler/cfg_ack`` to ``u_reg_port/core_err_q``), and the
fault target accepts only a path with no end in a slice, so it still fails.

Power and drop per workload
---------------------------

Sign-off's power and ir checks for the bench's idle and partial-load runs
(``make power-workloads``, run after ``make signoff`` on the same build),
typical corner, beside the full-load figures of the whole runs:

.. list-table::
   :header-rows: 1

   * - Workload
     - Slice power (mW)
     - Slice drop, VDD / VSS
     - Top power (mW)
     - Top drop, VDD / VSS
   * - full load
     - 61.87 (clock 23.44, sequential 19.14, combinational 16.06, SRAM 3.23)
     - 0.216 % / 0.173 %
     - 258.5
     - 0.477 % / 0.464 %
   * - idle
     - 0.270 (clock 0.222, SRAM 0.0006)
     - 0.005 % / 0.004 %
     - 254.1
     - 0.476 % / 0.463 %
   * - partial load
     - 39.30 (clock 15.65, sequential 12.62, combinational 10.06, SRAM 0.98)
     - 0.156 % / 0.125 %
     - 255.6
     - 0.476 % / 0.463 %

The slice's partial-load bench runs one context pair, as the workload
defines for one slice. Sign-off counts each slice inside the top with its own
run's full-load power (247.46 mW for the four) whatever the workload, so the
top's drop reads as at full load; the top's own cells drew 6.61 mW idle and
8.17 mW in partial load. The own power check, which annotates every copy with
its simulated activity, gives the ratios above (2.6 % and 27.2 %). Both
levels' drop peaks sit where the closure pass found them: the slice's near
the detector (668.8, 491.7 um), the top's on slice 3's middle row (maps in
``runs/aclr_slice_drop_vdd.png`` and ``runs/aclr_engine_drop_vdd.png``).

Acceptance
----------

``make acceptance`` ran afterwards on the release's routed netlists (zero
delay, 0.1 ns on flop outputs) and passed 14 of 14 checks: IDCODE, BYPASS
and both resets of the TAP, MBIST on all 16 macros, one planted macro fault
(bit 0 of macro 9 held at 1) read back alone as ``fail 0200``, and a
workload after BIST whose 32 result beats match the model.
