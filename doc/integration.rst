Integration notes
=================

``aclr_engine`` is delivered as a hard block with its own power grid, clock
tree and scan chains. The chip connects its ports by edge, feeds its supply at
the TopMetal2 taps and programs it over the register port. The ports, the
register map and every rule that software must follow are in the interface
specification.

Hand-off views
--------------

These views of the routed top make up the hand-off. They are written from the
routed database, which is not built yet.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``aclr_engine.gds``
   * - Abstract
     - ``aclr_engine.lef``
   * - Timing, one file per corner
     - ``aclr_engine_slow_1p08V_125C.lib``, ``aclr_engine_fast_1p32V_m40C.lib``,
       ``aclr_engine_typ_1p20V_25C.lib``
   * - Netlist
     - ``aclr_engine.v``
   * - Parasitics, one file per corner
     - ``aclr_engine_CORNER.spef``
   * - Constraints by mode
     - ``aclr_engine_func.sdc``, ``aclr_engine_shift.sdc``,
       ``aclr_engine_bist.sdc``

Each timing view is written in a session of its own with one corner loaded,
because a session with several corners gives the fast view the slow corner's
clock-to-output delays.

Clocks and resets
-----------------

``clk``, ``reg_clk`` and ``jtag_tck`` are asynchronous to each other and may
start in any order. ``rst_n`` and ``reg_rst_n`` can be asserted at any time and
released at any time, and need no clock while asserted. ``jtag_trst_n`` must be
released while ``jtag_tms`` is high or ``jtag_tck`` is stopped, as for any
IEEE 1149.1 TAP.

Programming sequence
--------------------

A measurement is set up and run in this order:

1. Load the coefficient sets of every slice that will run (allowed only while
   both of its contexts are stopped), then ``FREQ0``, ``FREQ1`` and
   ``COEF_SET``.
2. Write ``GATE_DELAY``, ``BIN_LENGTH``, ``BIN_COUNT`` and ``SWEEP_COUNT``.
3. Write ``CTX_ENABLE`` and then ``START``.
4. Apply triggers. A newly started context needs 256 cycles after its first
   sample before its gate can open (``CTX_SETTLED``), and bins before that
   point of the first sweep read as zero.
5. Read the bin words from ``m_axis`` and wait for ``DONE``.

The coefficients must be loaded again after a core reset and after a memory
BIST run.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are held at 1 and every clock runs at
25 MHz. The 20 chains are balanced to within the slices' own chains, four per
slice on ports 0 to 15 and the top's own on ports 16 to 19. The memory BIST is
started through the TAP's ``MBIST`` instruction while the engine is idle and
no context is enabled, and its result is read back through the same register.
