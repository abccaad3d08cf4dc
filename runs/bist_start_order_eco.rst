BIST start order ECO (run 55)
=============================

Releases 1.0 to 1.2.1 return a wrong coefficient word with ``reg_err`` low
when a memory BIST start and a coefficient access are taken in the same core
cycle (``runs/top_mutant4.rst``). The access is not refused, because
``BUSY`` is still low, and the March's collar takes the macro port before
the slice's read or write reaches it. The read returns the collar's last
read word and a write is lost.

Rule
----

A memory BIST start taken while a coefficient access is in progress, or in
the same core cycle, is held with ``BUSY`` set until the slice has answered
the access, which completes normally. A coefficient access taken from the
next core cycle on is refused with ``reg_err`` as before. So every
coefficient access that meets a start either returns its own word with
``reg_err`` low or is refused with ``reg_err`` high and reads zero. The
interface specification (Where requests meet) states the rule.

``aclr_global_regs`` gains the output ``coef_access_busy`` (``SLICE_CLOCK``
or ``SLICE_WAIT`` with a coefficient address on the bus), and
``aclr_mbist_ctrl`` leaves ``BIST_OPEN`` only when every slice clock is on
and ``coef_access_busy`` is low. No flip-flop is added. The change is
``eco/bist_start_order/rtl.patch``, and the bench's new run ``bist_order``
is ``eco/bist_start_order/tb.patch``. The patch was reviewed before it was
built, and the findings are in the design review.

Bench run on the frozen RTL
---------------------------

The run ``test=bist_order`` sweeps the Update-DR of ``MBIST`` against a
coefficient read on slice 0 in half-cycle steps, so that the change from
completed to refused marks the same-cycle case, then runs the same cycle,
one cycle earlier and one later on every slice for reads and writes, and
each reset alone while the start waits, with an access as soon as the port
allows after it. A write is seen as the one macro enable cycle that it adds
to the BIST run's own count. ``signoff run signoff/aclr_engine_eco.toml
--only design,bench`` with the frozen RTL and the patched bench (commit
``ac908bf``) failed only that run, with 14 failures:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 20 s
   BENCH FAIL slice 0 read of word 40 in the same core cycle as the BIST start: read 00005029 with 0000a028 written, reg_err 0, 0 macro enable cycles besides the BIST run's (phase 0.75), expected completed with reg_err low and one macro enable cycle
   BENCH FAIL slice 0 write of word 95 in the same core cycle as the BIST start: reg_err 0, 0 macro enable cycles besides the BIST run's (phase 0.50), expected completed with reg_err low and one macro enable cycle
   BENCH FAIL slice 2 read of word 172 in the same core cycle as the BIST start: read 000052ad with 0000a2ac written, reg_err 0, 0 macro enable cycles besides the BIST run's (phase 0.50), expected completed with reg_err low and one macro enable cycle
   BENCH FAIL slice 3 write of word 233 in the same core cycle as the BIST start: reg_err 0, 0 macro enable cycles besides the BIST run's (phase 0.50), expected completed with reg_err low and one macro enable cycle
   BENCH FAIL slice 2 read of word 190 in the same core cycle as the BIST start, reg_rst_n asserted while the start waits: 61440 macro enable cycles, expected 61441
   BENCH FAIL slice 3 read of word 199 in the same core cycle as the BIST start, jtag_trst_n asserted while the start waits: reg_err 0, read 000063c8, expected 0000b3c7 with reg_err low
   BENCH FAIL 14 failures in test bist_order

The stale word is the neighbour that the test writes and reads last, which
the collar had read. The other nine runs passed. On the patched RTL all ten
runs pass (``bist_order`` in about 2 s), and the gate simulation of every
run passes on the resynthesised netlist and on the ECO's routed netlist.

Layout edit
-----------

``flow/scripts/eco_bist_start_order.tcl`` adds three cells to the frozen
top's routed database after its closure ECO (implementation manual,
Functional ECO) and reroutes the six nets on their pins:

.. code-block:: text

   [INFO FLW-0965] ECO: eco_coef_access_busy at 4403.04 105.84 in place of 2 fill cells.
   [INFO FLW-0965] ECO: eco_coef_access_busy_drive at 4405.44 109.62 in place of 2 fill cells.
   [INFO FLW-0965] ECO: eco_bist_start_ready at 2292.96 139.86 in place of 1 fill cells.
   [INFO FLW-0964] ECO: 3 cells added.
   [INFO FLW-0966] ECO: wires of 6 nets removed.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 8 filler instances.

The first version decoded the access as "not ``SLICE_IDLE``". The patched
RTL's synthesis then kept ``slice_state`` binary, while the frozen netlist
holds it one-hot, and ``equiv`` found 125 registers that differ and ``rtl``
36 (every register of ``aclr_mbist_ctrl``). Written as ``SLICE_CLOCK`` or
``SLICE_WAIT``, the synthesis is one-hot again, and the edit taps the nor2
that the frozen netlist already has for that decode. Both checks then pass.

Results
-------

Run 55 is the edit and the ECO's sign-off checks on release 1.2.1's build
(a copy of run 52's), in five runs of ``signoff/aclr_engine_eco.toml`` with
``--only``: logic, timing, layout and decks, design and bench, and the
function group with levels and goals. Every check that ran passed, except
``goals`` and ``record``, which had nothing to read in those runs (the frozen
figures come from the logic group, and the ECO has no committed record yet).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52 (frozen top)
     - Run 55 (ECO's top)
   * - Setup slack, slow corner (ns)
     - +0.099
     - +0.102
   * - Hold slack, fast corner (ns)
     - +0.084
     - +0.086
   * - Register skew, ``clk`` (ns)
     - 0.128
     - 0.130
   * - Port skew (ns)
     - 0.067
     - 0.068
   * - Power at full load (mW)
     - 209.08
     - 209.08
   * - Static drop (%)
     - 0.39
     - 0.39
   * - Placed cells, cell area (um2)
     - 7,933, 150,882
     - 7,936, 150,922
   * - Wire length (um)
     - 2,185,653
     - 2,187,931
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Lines, branches, mutants, control mutants (%)
     - 98.6, 97.4, 96.7, 100
     - 98.6, 97.4, 96.7, 100

``frozen`` passed on ports, pins, pin order, outline, clock tree and
placement, with cells_added 3, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 26, inside the goals set before the first
run (21, 7, 0 and 100). ``equiv`` against the patched RTL's synthesis and
``rtl`` against the patched RTL passed, as did structure, crossings, LVS,
routing, antennas and the grid.

Path beside the edit
--------------------

The worst setup path of both tops is ``u_mbist_ctrl/bist_busy`` to
``u_reg_port/core_rdata_q[10]``, at +0.0994 ns before the ECO and +0.1023 ns
after it. Its data side is unchanged to within 0.3 ps a stage. The capture
clock reaches the flop 2.9 ps later, because the new 2.1 mm wire of
``coef_access_busy_strip`` runs beside the spine's trunk in the strip and
adds 2.6 and 2.9 fF to ``spine_trunk_0_7`` and ``spine_trunk_1_15``. Run 54
(``runs/load_margin.rst``) separates the closure ECO's load margin from
build variation on the same path.

Mutant 4
--------

Judged again on the patched bench (the function group of run 55), mutant 4
survives, as on release 1.2.1. With the rule, the start waits for the access
in both the design and the mutant, so both return word j, and the mutant
only answers a stopped slice one cycle sooner. Lines, branches and mutant
shares are those of release 1.2.1.

Not checked
-----------

The bench finds the same-cycle case from where refusals begin, since the
specification gives no fixed latency, so a design that refused one cycle too
early would move the boundary and still pass. The bench sees a write only as
an enable cycle, not as the word written, since the March then rewrites it.
A ``CTX_ENABLE`` or ``CONTROL`` write taken in the same core cycle as a
start lets both through; the interface specification says so, and neither
version is tested for it. The ECO's configuration lists no planted fault;
the frozen top's TAP fault runs in the project's own checks on the patched
copy. Run 55 ran the ECO at 4 threads; the release run repeats it at 8.
