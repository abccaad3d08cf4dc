Release 1.5: runs 60 to 62
==========================

Release 1.5 is release 1.4 with three faults of the top's own logic mended
by a functional ECO on its routed top (implementation manual, Functional
ECO, ABORT, register answer and BIST status). The slice is release 1.4's.

The faults
----------

``ABORT`` during a drain. The collector's abort branch kept the previous
read's context and last flag, but a read issued in the abort's cycle still
went to the slice. Its word came back after the ``ABORT`` with the stale
``m_axis_tid`` and ``m_axis_tlast``, or, when the read went to another slice
than the read before it, the collector waited for a ``trc_valid`` that never
came and stayed busy until ``rst_n``: every later measurement stopped in
``STATE`` 3 after its last sweep. The read is now blocked in the abort's
cycle, for ``trc_req``, ``trc_addr`` and ``outstanding`` alike.

A register read met by a core reset. ``rst_n`` cleared the answer registers
while an acknowledge that the ``reg_clk`` side had already taken completed
the read there, with 0x00000000 and ``reg_err`` low. The answer registers
now keep no reset.

``BUSY`` and the last flags on one edge. The memory BIST controller wrote the
final flags and cleared ``BUSY`` on the same edge, so a TAP capture could
show ``BUSY`` clear with a done flag still 0. The start had the same fault:
the flags cleared on the edge that set ``BUSY``. ``BUSY`` now clears in
``BIST_IDLE``, a cycle after the last flags are written, and the flags clear
in ``BIST_OPEN``, a cycle after ``BUSY`` is set.

Bench
-----

The ECO's bench patch adds the runs ``drain_abort`` (the ``ABORT`` at every
core cycle from before the drain's first read to after its last beat, 151
trials with the sink ready and 48 with it stalled after beat 3 or 4, each
followed by a whole measurement that must drain 16 beats and set ``DONE``)
and ``read_reset`` (reads of ``ENGINE_ID`` and of a written ``BIN_LENGTH``
with ``rst_n`` alone asserted 0 to 100 ns after the ``reg_clk`` edge that
takes the request, in 1 ns steps), and to ``jtag_bist`` a check of the
flags against ``BUSY``: round the start and the end of two BIST runs
``jtag_tck`` runs at 0.12 ns and the MBIST register is captured about every
5 ns, more than once a core cycle, and the flags may change only between two
captures that both show ``BUSY``. A zero-delay simulation cannot show a torn
capture, so this checks the controller's rule, not the capture itself. On
release 1.4's RTL with the new bench, the three runs fail and the other nine
pass:

.. code-block:: text

   BENCH FAIL measurement after an ABORT 42 core edges after the trigger: 0 of 16 beats in 1500 cycles, STATUS 00000003
   BENCH FAIL beat 1: got tid 0 tlast 0 count 1 sum 000000116895, expected tid 0 tlast 1 count 1 sum 000000116895
   BENCH FAIL read of 800 with rst_n low 40.0 ns after the reg_clk edge that took it, for 253.0 ns: reg_ack 80.0 ns after the request edge with 00000000, reg_err 0, expected 41434c52
   BENCH FAIL second run at a fast jtag_tck: done flags 0000 in the last capture with BUSY, ffff once it cleared
   BENCH FAIL first run at a fast jtag_tck, start: flags ffff0000 with BUSY 0, then 00000000 with BUSY 1 in the next capture

On the patched RTL all 12 runs pass in 6.5 s. Not covered: a sink whose
ready toggles at random during a drain, and two bins of one context with
different words (they carry the same word in ``drain_abort``, so a beat of
the other bin of the same context is caught only by ``m_axis_tlast``).

Run 60: release 1.4's layouts again
-----------------------------------

The build folder of release 1.4 was gone with its machine. A clone of
``fcfd11c`` with ``build/`` a link to an empty folder under ``/var/cache``
rebuilt release 1.4's layouts with the targets that ``make signoff`` runs
(``slice-synth slice``, then ``slice-scan-order slice-scan-order-views``
beside ``top``, ``eco-synth top-functional top-functional-views``, then
``top-scan-order``), at 8 threads, in 1 h 35 min, without the sign-off
runs. ``signoff run signoff/aclr_slice_scan_order.toml`` then passed the
recovered slice with all 31 checks, ``record`` among them (15 of 15 figures
within 2% of run 59's). The refactored script of release 1.3's ECO
(``eco_cells.tcl``) wrote the same ``6_1_fill.odb`` as the clone's, byte for
byte.

Run 61: the edit on release 1.4's database
------------------------------------------

The first form of the edit read the done flags into the comparator that
clears ``BUSY``, and ran on release 1.4's top (variant ``scan_order``). It
moved 16 comparator inputs from the slice flag nets (1.1 to 2.3 mm each) to
the done flags (0.5 to 2.0 mm), 92 nets in all, and the detailed router did
not converge: 77 to 97 violations for 64 iterations, then ``DPL-0036`` when
the antenna repair's diodes found no free site. The second form clears
``BUSY`` in ``BIST_IDLE`` instead, which leaves the comparator alone and
touches 62 local nets, but on the same database it still kept 58 violations
after four iterations, in the regions round the edit:

.. code-block:: text

   Metal Spacing | net:clknet_0_jtag_tck_regs inst:eco_clock_02866 | (2327.6250, 115.3550) - (2327.8500, 115.6450) on Layer Metal1
   Metal Spacing | net:VSS net:eco_clock_0_net2866 | (2331.0900, 116.1300) - (2331.2150, 116.3100) on Layer Metal1
   Short | net:spine_leaf_163_clock net:eco_answer_tie_5 | (4665.0200, 51.7250) - (4665.2200, 52.6000) on Layer Metal2

The spacing violations lie round the top's clock cells, on nets that the
edit does not touch. Release 1.4's top is release 1.3's database read again
from its DEF; on release 1.3's own database (variant ``bist_start_order``),
whose routing is the same, the same edit routed clean in three iterations
(107, 63, 63, 0 violations). The edit therefore runs there, and its result
is read again from DEF with the recovered slice's abstract, as release 1.4's
top was. One net then broke the antenna rule, and the diodes needed the fill
removed first (``DPL-0036`` again until the loop did so).

Run 62: the ECO and its sign-off
--------------------------------

On run 60's build, from the project's tree::

   make eco-synth-abort_read_busy top-abort-read-busy top-abort-read-busy-views NUM_CORES=8
   signoff run signoff/aclr_engine_abort_read_busy.toml --record -j 12

.. code-block:: text

   [INFO FLW-0965] ECO: eco_abort_read_block at 4474.08 94.5 in place of 1 fill cells.
   [INFO FLW-1025] ECO: u_reg_port/fanout1366 removed.
   [INFO FLW-1025] ECO: u_mbist_ctrl/_264_ removed.
   [INFO FLW-1025] ECO: u_mbist_ctrl/_247_ removed.
   [INFO FLW-0965] ECO: eco_bist_not_open at 2292.48 154.98 in place of 2 fill cells.
   [INFO FLW-1021] ECO: u_mbist_ctrl/_193_ moved to bist_not_open.
   [INFO FLW-1021] ECO: u_mbist_ctrl/_214_ moved to bist_not_open.
   [INFO FLW-0964] ECO: 37 cells added.
   [INFO FLW-0966] ECO: wires of 58 nets removed.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.
   SIGNOFF PASS aclr_engine_abort_read_busy: 31 passed; not applicable: rebuilt, faults, record

The 33 tie cells stand between 49 and 166 um up the strip's east end,
each within a few sites of its flop. The first sign-off of the edit passed
too, but the own flat timing then missed its annotation check on
``u_reg_port/fanout1366``, a reset buffer whose eight loads were all answer
flops and which was left driving a net with no load. The script now removes
such buffers, and the run above is the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 top (run 59)
     - Release 1.5 top (run 62)
   * - Setup, slow corner
     - +0.102 ns
     - +0.122 ns (``bist_busy`` to ``core_rdata_q[10]`` through the
       register read)
   * - Hold, every corner
     - +0.085 ns
     - +0.080 ns
   * - Port skew, ``clk`` (slow)
     - 0.068 ns
     - 0.069 ns
   * - Register skew (own level figures)
     - ``clk`` 0.130, ``reg_clk`` 0.071, ``jtag_tck`` 0.113 ns
     - ``clk`` 0.171, ``reg_clk`` 0.048, ``jtag_tck`` 0.118 ns
   * - Power, whole top with the four slices' abstract
     - 208.18 mW
     - 208.18 mW
   * - Static drop, VDD / VSS
     - 0.387% / 0.376%
     - 0.387% / 0.376%
   * - Cell area
     - 150,922 um2
     - 151,190 um2
   * - Timed endpoints, excepted endpoints
     - 10,170, 1,932
     - 10,071, 1,866 (the answer flops have no reset to time)
   * - Frozen check
     - no change
     - 37 added, 3 removed, 0 resized, 0 moved, 105 nets rerouted
   * - Mutants (all / control), coverage (lines / branches)
     - 29 of 30 / 20 of 20, 98.6% / 97.4%
     - 29 of 30 / 20 of 20, 98.7% / 97.5%

``equiv`` proved the routed netlist against the patched RTL's synthesis
(6 of 6 items), and ``gatesim`` ran all 12 bench runs on both netlists. The
three new runs therefore pass on the ECO's routed netlist. Mutant 4, the
known survivor in the slice clock request of ``aclr_global_regs``, survives
as before (``runs/top_mutant4.rst``).

The register skew on ``clk`` rose by 0.041 ns. A comparison of the two
tops' DEF files finds 68 nets whose wires changed, 20 of them clock nets:
the ``clk`` leaves ``spine_leaf_74_clock`` and ``spine_leaf_163_clock`` beside
the answer flops and their tie cells, the register port's and the TAP's
gated clocks, and nets of ``u_clock_control``. The detailed router moved
them while it cleared the 107 violations of its first pass round the new
cells. The skew stays under its limit of 0.2 ns, and every clock check of
sign-off passed; keeping clock wires fixed during the ECO's routing was not
tried.

Own checks and planted faults
-----------------------------

``make -k own-checks`` and ``make -k own-faults`` with release 1.5's
variables (as ``make signoff`` sets them: slice variant ``scan_order``, top
variant ``abort_read_busy``, each with its sign-off run's extraction) passed
every check and caught every planted fault, the new ``fault-floorplan``
among them (slice 1 moved 20 um west and ``trigger`` moved to the east edge:
``MISS  aclr_engine channel 2: 49.76 um``, ``MISS  aclr_engine pin_side
west``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 62
   * - Scan simulation, every chain in the order of the hand-off's files
     - 20,529 of 20,529 flops on complete chains, every flop's bit at its
       position at both levels
   * - Hold buffers on the slice's shift paths
     - 3, 49 um2 (limit fewer than 150)
   * - Four-state after reset
     - no control output unknown
   * - Flat timing with the four slices
     - setup +0.124 ns (slow), hold +0.054 ns (fast); slice clock offsets
       +0.059, +0.079, +0.090, +0.077 ns
   * - Register skew
     - slice 0.190 ns; top ``clk`` 0.171, ``reg_clk`` 0.048, ``jtag_tck``
       0.118 ns (limit 0.2)
   * - Floorplan and scan targets
     - slice 23 of 23; top 27 of 27, channels 29.76 um, every pin on its
       edge, the top's four chains traced
   * - Gated flops
     - 94.14% (19,325 of 20,529)
   * - Power ratios
     - idle 2.2% (5.05 of 224.67 mW), partial load 26.7% of full load

Release checks
--------------

On the same build::

   signoff run signoff/aclr_engine_abort_read_busy.toml --release -j 8 --out build/signoff/aclr_engine_abort_read_busy_release
   SIGNOFF PASS aclr_engine_abort_read_busy: 32 passed; not applicable: rebuilt, faults

``make acceptance`` passed 14 of 14 on the routed netlists of release 1.5.
``make power-workloads`` passed the power and drop checks of the idle and
partial-load runs at both levels, ``make drop-maps`` wrote the maps in
``runs/`` (worst drop at full load: top 4.64 mV VDD and 4.51 mV VSS with the
four slices), and ``make handoff`` wrote the hand-off of release 1.5.

Power
-----

``make power-table RUN=62`` stops where it stopped for release 1.4: the
top's database is read from DEF without Liberty, and the walk of its clock
network finds no register. The table's power step, run alone on the same
reports, gives the whole design's standard-cell power (the top's own cells
and four times the slice's, SRAM macros left out):

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 59 (release 1.4)
     - Run 62 (release 1.5)
   * - Full load, whole design (mW)
     - 195.28 (clock network 54.52)
     - 195.28 (clock network 54.52)
   * - Idle, whole design (mW)
     - 5.42 (clock network 4.67)
     - 5.42 (clock network 4.68)
   * - Partial load, whole design (mW)
     - 127.85 (clock network 37.23)
     - 127.86 (clock network 37.23)

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``4149aef`` with an empty ``HOME`` passed
17 of 17 checks, among them the bench of release 1.5's patched copy, the
floorplan check on the top's ``2_floorplan.odb`` (26 passed, the chains
skipped as unstitched) and its planted fault.

Not run
-------

Release 1.5 was not built and judged by one whole ``make signoff``: the
targets above ran one by one on run 60's build, in the order that ``make
signoff`` now runs them, and the sign-off runs of the frozen top and of
release 1.3's and 1.4's tops were not repeated. The power table's cell and
clock figures of the top are missing (above). Keeping the clock wires fixed
during the ECO's routing was not tried.
