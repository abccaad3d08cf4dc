First placement of both levels
==============================

These runs took both levels from the RTL through global and detailed
placement at 7.14 ns, with the slow and fast corners loaded. Each was started
with ``make slice-floorplan slice-place`` or ``make top-floorplan top-place``
(``NUM_CORES=4``, ``OR_SEED=17``). Slack is at placement with ideal clocks and
estimated wires. The RTL was still changing between runs, so each slice run
synthesised afresh.

.. list-table:: Slice
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Global route overflow
     - Utilisation
     - Wall time
   * - 1, first RTL
     - -4.377
     - -10,447.6
     - -0.692 / -0.287
     - 0 (19.6 % used)
     - 51.9 %
     - 8 min 56 s
   * - 2, budgets fixed
     - -1.440
     - -149.7
     - -0.689 / -0.286
     - 0 (19.7 % used)
     - 52.2 %
     - 9 min 14 s
   * - 3, repair after placement
     - -0.050
     - -0.133
     - 0.009 / 0.007
     - 0 (20.0 % used)
     - 52.4 %
     - 10 min 29 s

Cell counts
-----------

The first synthesis gave 38,273 cells without buffers and ties
(``aclr_slice_synthesis_cells.txt``), against the 21,800 planned. The four
filter lanes take 4,723 cells each, the NCO and mixer 5,997, the CIC 5,044
and the detector 5,313. The slice outline was sized from this count, as the
implementation manual derives. By run 3 the RTL had grown to 38,665 cells and
4,883 flops, of which 94.7 % are behind clock gates.

Run 1: test and reset budgets
-----------------------------

The worst endpoints were the scan enables of the scan flops and the reset
pins::

    u_filter/g_lane[2].u_mac_i/sample_held[11]$_DFFE_PP_/SCE   6.49   10.87   -4.38
    u_scheduler/freq0[11]$_DFFE_PN0P_/RESET_B                   6.58    8.84   -2.26

The flow constraints gave ``scan_en`` and ``rst_n`` the 4.5 ns input delay of
the data ports, which leaves 2.4 ns for a net of 4,800 loads. ``scan_en``
changes only at the 40 ns scan rate, so the flow now gives its paths five core
cycles, and ``test_mode`` is held low there. ``rst_n`` got its own budget of
2.5 ns, which leaves the slice 4.4 ns for its reset tree.

The five cycles were first a multicycle path. A trial clock tree at the top
showed that the crossing bound of 7.14 ns from ``clk`` to ``reg_clk`` takes
precedence over it on the scan enables of the register port's flops (slack
-9.99 ns at ``u_reg_port/reg_rdata[20]``), so the flow now bounds ``scan_en``
with a path delay of 35.7 ns. The placements below were made with the
multicycle, which is the same for paths inside the slice's one clock.

Run 2: weak drivers after placement
-----------------------------------

With the budgets fixed, the worst paths were the NCO's phase accumulator
(``u_scheduler/ctx_active[0]`` to ``u_nco_mixer/phase[0][30]``, 8.0 ns) and
the detector's bin sums (``u_detector/acc_sum[0][46]``, 7.98 ns). Both
started with a high-fanout control net that placement had buffered for slew
alone, with ``sg13g2_buf_1`` driving up to 0.27 pF at 1.4 ns of slew::

    7    0.265    1.366    0.995    1.295 v fanout6362/X (sg13g2_buf_1)

ORFS's optional repair after placement, tried on the same database, took setup
from -1.573 to +0.036 ns and hold from -0.689 to +0.005 ns in 17 s. That
repair now runs at the end of detailed placement (``place_repair.tcl``), so
the tree starts from a placement that meets timing.

Run 3: the placed slice
-----------------------

At the slow corner three endpoints miss by up to 50 ps, all in the mixer's
partial products::

    u_nco_mixer/partial[0][62]$_DFFE_PP_/D   6.54   6.59   -0.05
    u_nco_mixer/phase[0][63]$_DFFE_PP_/D     6.54   6.59   -0.05
    u_nco_mixer/partial[1][30]$_DFFE_PP_/D   6.55   6.59   -0.04

The path starts at ``u_nco_mixer/coefficient[11]``, spends 2.9 ns in the
buffer tree that fans the sine coefficient out to the partial products, and
3.7 ns in the partial-product adder. Repair ended at +0.001 ns, and the
legalisation after it lost 51 ps. The tree's own repair is left to close it.
The highest layer use is Metal2 at 52 % and global routing has no overflow.

The stage times of run 3 were 68 s for synthesis, 22 s for the floorplan,
135 s for global placement, 109 s for resizing and 173 s for detailed
placement with repair.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 1
     - global placement diverged (GPL-0305) after routability-driven
       placement inflated the strip's cells by 175 %
   * - 2
     - legalisation failed (DPL-0033): the clock-root script had fixed the
       sweep timer's inferred gates beside the clock port too
   * - 3
     - placed, setup WNS -4.805 ns at slow, before repair
   * - 4
     - placed with repair, setup WNS -2.202 ns, TNS -129.8 ns, hold 0.340 /
       0.002 ns; the sweep timer stood at the east end
   * - 5
     - fences added; legalisation failed (DPL-0036) because the port buffers
       and repair buffers had no room outside the fences
   * - 6
     - placed with fences released after global placement: setup WNS
       -0.621 ns, TNS -14.95 ns at slow, hold 0.353 / 0.000 ns, no global
       route overflow (31 % used, Metal3 51 %), 6 min 53 s

For run 1, routability-driven placement was turned off at the top, where the
strip is short of cells, not of tracks. For run 2, the clock root is now found
as the clock gates of ``u_clock_control``. Run 5 led to fences that hold only
during global placement, with 40 um kept free along the edges and 120 um
between fences.

Run 6 ran against the abstract of slice run 3. The units now lie in the order
of the data flow, by the median x of their cells: clock control at 466 um,
sample distribution 1,063, gate distribution 1,145, sweep timer 1,243, TAP
and MBIST controller 2,838, global registers 3,387, collector 3,606 and
register port 4,317. The fences cost wire, 2.22 m against 1.66 m in run 4,
and they moved the worst path, which now runs from the register port's write
data through the decode of ``CONTROL`` in the global registers to the sweep
timer at the west end::

    u_reg_port/access_wdata[22]$_DFFE_PP_/Q        0.454
    u_global_regs/_1043_/X (sg13g2_buf_8)          4.802
    u_sweep_timer/wire511/X (sg13g2_buf_16)        6.331
    u_sweep_timer/gate_start$_DFFE_PN0P_/D         7.175   slack -0.621

The decode takes 4.3 ns through gates that drive 0.06 to 0.07 pF at 1 ns of
slew, and the route to the west fence 2.4 ns. A register on the start command
at the global registers, or its decode moved a stage earlier, would take the
route out of the path.

The final scripts were then run with ``make place``, which synthesised the
slice again and took 14 min 25 s for both levels, the slice abstracts
included. It gave the same slack and utilisation as slice run 3 and top
run 6, apart from 1 um2 of cell area at the top.

Clock tree trial at the top
---------------------------

``make top-cts``, run once on top run 6 and once from a new synthesis after
the change to ``scan_en`` above, stopped both times in hold repair after the
tree, when the buffer limit was reached (RSZ-0060) with 1,218 and 1,254 hold
buffers inserted. In the second, the worst hold check was -2.80 ns at ``u_reg_port/core_rdata_q[8]``, which takes
slice read data, and after the constraints were read again on the built tree
the worst setup check was -9.85 ns at ``u_reg_port/u_ack_sync/meta_q[1]``.
Neither was analysed further. The slice abstract comes from placement and has
no clock tree of its own, so the slices' outputs arrive a whole insertion
delay earlier than they will.

Not yet checked
---------------

No clock tree has been built in the slice, so hold is not meaningful yet,
and the port budgets still count from the ideal clock. Nothing has been
routed. The placements were judged by the flow's own reports and by
``signoff run --early`` on each placed database, with a scratch configuration
that adds port entries (drivers, loads and the slice's budgets). Both levels
gave SIGNOFF PARTIAL with ``sdc``, ``constrained`` and ``exceptions``
passing. The early run asks for a proof or assertion of the multicycle on
``jtag_trst_n``.
