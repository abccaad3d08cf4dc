Integration notes
=================

``aclr_engine`` is delivered as a hard block of 4,884.48 by 2,014.74 um with
its own power grid, clock trees and scan chains. It holds four copies of the
hardened slice ``aclr_slice`` in one row over a strip of the top's own logic.
The chip connects its ports at three edges, feeds its supply at ten TopMetal2
taps and programs it over the register port. The ports, the register map and
every rule that software must follow are in the interface specification.

Hand-off views
--------------

``make handoff`` collects the views of each level from its released layout
(the slice's flow variant ``scan_order`` and the top's ``abort_read_busy``),
the top's in ``build/handoff/aclr_engine`` and the slice's in
``build/handoff/aclr_slice``. The top's netlist
instantiates ``aclr_slice`` four times, so a netlist simulation or a flat
timing run needs the slice's views as well.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - Layout (the top's with the slices merged)
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing
     - ``LEVEL_slow.lib`` (``slow_1p08V_125C``), ``LEVEL_fast.lib``
       (``fast_1p32V_m40C``), ``LEVEL_typ.lib`` (``typ_1p20V_25C``)
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``,
       ``LEVEL_fast_1p32V_m40C.spef``, sign-off's own extraction of the layout
   * - Constraints by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
   * - Scan chain order
     - ``LEVEL_scan_order.csv`` (chain, position, flop, clock edge)

Each timing view is written in a session of its own with one corner loaded,
because a session with several corners gives the fast view the slow corner's
clock-to-output delays.

Every signal pin of each abstract carries the gate area (``ANTENNAGATEAREA``)
and diffusion area (``ANTENNADIFFAREA``) that it reaches inside the level, so
the chip's antenna check covers the nets that end on the block's pins. The
metal inside the level is not given, because the level's own antenna check
has covered it.

Pins
----

Pins are placed only where the strip reaches the die edge, because the slices
block every routing layer up to TopMetal1. The west and east pins are Metal3
rectangles of 1.0 by 0.24 um at the die edge, and the south pins are Metal2
rectangles of 0.24 by 1.0 um. Positions are pin centres, with the origin at the
die's south-west corner. Bit ``n`` of a bus follows the formula given.

.. list-table:: Pin map
   :header-rows: 1

   * - Interface
     - Edge
     - Ports and centres (um)
   * - Core clock and reset
     - west, x = 0
     - ``rst_n`` y 16.38, ``clk`` y 21.42
   * - Samples
     - west, x = 0
     - ``s_axis_tdata[n]`` y 26.46 + 5.04 n, ``s_axis_tvalid`` y 187.74
   * - Trigger
     - west, x = 0
     - ``trigger`` y 192.78
   * - Result stream
     - east, x = 4,884.48
     - ``m_axis_tdata[n]`` y 12.60 + 1.26 n, ``m_axis_tid[n]`` y 93.24 + 1.26 n,
       ``m_axis_tlast`` y 97.02, ``m_axis_tready`` y 98.28, ``m_axis_tvalid``
       y 99.54
   * - Register port
     - east, x = 4,884.48
     - ``reg_ack`` y 100.80, ``reg_addr[n]`` y 102.06 + 1.26 n, ``reg_clk``
       y 117.18, ``reg_err`` y 118.44, ``reg_rdata[n]`` y 119.70 + 1.26 n,
       ``reg_req`` y 160.02, ``reg_rst_n`` y 161.28, ``reg_wdata[n]``
       y 162.54 + 1.26 n, ``reg_we`` y 202.86
   * - JTAG
     - south, y = 0
     - ``jtag_tck`` x 2,427.84, ``jtag_tdi`` x 2,429.76, ``jtag_tdo``
       x 2,431.68, ``jtag_tms`` x 2,433.60, ``jtag_trst_n`` x 2,435.52
   * - Test controls
     - south, y = 0
     - ``scan_en`` x 2,437.44, ``test_mode`` x 2,439.36
   * - Top's chains 16 to 19
     - south, y = 0
     - ``scan_in[16 + n]`` x 2,441.28 + 3.84 n, ``scan_out[16 + n]``
       x 2,443.20 + 3.84 n
   * - Slice chains 0 to 15
     - south, y = 0
     - ``scan_in[4s + n]`` x 45.12 + 1,223.52 s + 4.32 n, ``scan_out[4s + n]``
       x 62.40 + 1,223.52 s + 4.32 n, for slice ``s`` and ``n`` = 0 to 3

Clocks
------

The block has three clock inputs and generates none of its own. The slice
clocks are gated copies of ``clk``, made beside the ``clk`` pin at the west
end of the strip.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func and bist
     - Source
   * - ``clk``
     - west
     - 7.14 ns
     - the chip's core clock, which must also clock the sample source and
       the result sink
   * - ``reg_clk``
     - east
     - 20 ns
     - the clock of the host bus that drives the register port
   * - ``jtag_tck``
     - south
     - 50 ns
     - the chip's JTAG chain

In func and bist the three clocks are asynchronous to each other and may start
in any order. In shift all three run at 40 ns. Each chain stays within one
clock domain and its ports are timed against that clock.

Port budgets
------------

Each budget is the maximum input or output delay outside the block, measured
from the named clock's mean arrival at the block's port registers. Every
minimum is 0 ns. The budgets are the same in every mode, and only the clock
periods change. Inputs are constrained with a ``sg13g2_buf_4`` driver
(``sg13g2_buf_8`` on the clock pins), and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``m_axis_tready``, ``rst_n``
     - ``clk``
     - 3.2 ns in
   * - ``trigger``
     - ``clk``
     - 3.9 ns in
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tid``
     - ``clk``
     - 2.9 ns out
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - ``reg_clk``
     - 10.0 ns in
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - ``reg_clk``
     - 10.0 ns out
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck``
     - 25.0 ns in
   * - ``jtag_tdo``
     - ``jtag_tck``, falling edge
     - 25.0 ns out
   * - ``scan_in`` 0 to 17, ``scan_en``, ``test_mode``
     - ``clk``
     - 2.0 ns in
   * - ``scan_out`` 0 to 17
     - ``clk``
     - 2.0 ns out
   * - ``scan_in[18]`` / ``scan_out[18]``
     - ``jtag_tck``
     - 2.0 ns in / out
   * - ``scan_in[19]`` / ``scan_out[19]``
     - ``reg_clk``
     - 2.0 ns in / out

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``jtag_tck``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 7.14 ns
     - 20 ns
     - 50 ns
     - 0, 0
   * - ``bist``
     - 7.14 ns
     - 20 ns
     - 50 ns
     - 0, 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 40 ns
     - 1, 1

``rst_n`` and ``reg_rst_n`` are also bounded to one cycle of their own clock
from the pin to every register (one 40 ns cycle in shift), because their
release is resampled by a synchroniser.

Supply
------

The supply enters at five taps per rail on TopMetal2, three on the north edge
at 1/6, 1/2 and 5/6 of the die width and two on the south edge at 1/4 and 3/4.
Each tap is a 10 um wide pin across the full width of a 24 um TopMetal2 strap,
and the taps are the only feed points of the block's grid, so the chip must
connect to every one of them.

.. list-table:: Supply taps (um, pin centre)
   :header-rows: 1

   * - Net
     - North taps, x
     - North, y
     - South taps, x
     - South, y
   * - VDD
     - 814.08, 2,442.24, 4,070.40
     - 1,973.34
     - 1,221.12, 3,663.36
     - 42.34
   * - VSS
     - 814.08, 2,442.24, 4,070.40
     - 1,944.34
     - 1,221.12, 3,663.36
     - 13.34

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Straps
   * - TopMetal2, tapped edges
     - one 24 um strap per rail along each of the north and south edges,
       VSS outermost in the south and VDD outermost in the north
   * - TopMetal2, between
     - east to west over the whole die, slices included, 13 um straps every
       40 um per rail, VSS from y 81.34 and VDD 20 um above each VSS strap
   * - TopMetal1, strip and channels
     - north to south, 2.2 um straps every 37.8 um per rail
   * - TopMetal1, slices
     - north to south, 18 um of every 75.6 um per rail, which are the
       slices' supply pins

Resets
------

Each of ``rst_n``, ``reg_rst_n`` and ``jtag_trst_n`` is active low, can be
asserted at any time without a clock, and affects only its own domain.
``rst_n`` and ``reg_rst_n`` are released through two-stage synchronisers, so
their clocks must run for the release to take effect. ``jtag_trst_n`` is
released directly and must be released while ``jtag_tms`` is high or
``jtag_tck`` is stopped. The TAP also resets after five ``jtag_tck`` cycles
with ``jtag_tms`` high.

At power-up all three are asserted and the clocks started, and the three can
then be released in any order. The slice clocks run for 16 cycles after the
core reset, which each slice needs to release its own reset. A register
request made while the core is in reset is held and completed afterwards.
After every release of ``rst_n`` and after every memory test the coefficients
must be loaded again.

Programming sequence
--------------------

A measurement is set up and run in this order:

1. Load the coefficient sets of every slice that will run (allowed only while
   both of its contexts are stopped), then ``FREQ0``, ``FREQ1`` and
   ``COEF_SET``.
2. Write ``GATE_DELAY``, ``BIN_LENGTH``, ``BIN_COUNT`` and ``SWEEP_COUNT``.
3. Write ``CTX_ENABLE`` and then ``START``.
4. Apply triggers. A newly started context needs 389 cycles after its first
   sample before its gate can open (``CTX_SETTLED``), and bins before that
   point of the first sweep read as zero.
5. Read the bin words from ``m_axis`` and wait for ``DONE``.

Scan and test mode
------------------

The block has 20 scan chains. Chains 0 to 15 run through the slices, four per
slice (slice ``s`` on ``4s`` to ``4s + 3``), and pass the top as wires between
the slice's pins and the ports under them. The top's own chains are 16 to 19.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Location
   * - 0 to 15
     - ``clk`` (slice clocks)
     - slices
   * - 16, 17
     - ``clk``
     - top
   * - 18
     - ``jtag_tck``
     - top, with the falling-edge ``jtag_tdo`` flop
   * - 19
     - ``reg_clk``
     - top

Shift holds ``scan_en`` and ``test_mode`` at 1 with every clock at 40 ns.
``test_mode`` opens every clock gate and passes ``rst_n`` and ``reg_rst_n``
around their synchronisers, so ``rst_n``, ``reg_rst_n`` and ``jtag_trst_n``
must be held high while shifting. A chain never mixes clocks and never ends on
the first stage of a synchroniser. The shift into the first rising-edge flop
after ``jtag_tdo`` on chain 18 has half of the scan cycle. Chain lengths are
given in the implementation manual, Scan.

In normal operation and in bist both pins are held at 0.

Memory BIST and TAP
-------------------

The TAP controller, the 4-bit instruction register, which captures
``0b0101``, and the ``IDCODE`` and ``BYPASS`` instructions follow IEEE 1149.1.
The TAP has no boundary-scan register and no ``SAMPLE/PRELOAD`` or ``EXTEST``
instruction, so in the chip's JTAG chain it is a device with ``IDCODE``,
``BYPASS`` and one private instruction.
``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is driven to 0
outside Shift-IR and Shift-DR, never left floating.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0b0001``
     - 32 bits, captures ``0x1AC1E0B3``, selected after reset
   * - ``MBIST``
     - ``0b1000``
     - 34 bits: fail flags 15:0, done flags 31:16, ``BUSY`` 32, ``REFUSED``
       33. Update-DR with bit 0 set requests a start.
   * - ``BYPASS``
     - ``0b1111`` and every other code
     - 1 bit, captures 0

The flags of macro ``4s + i`` belong to slice ``s`` and macro ``i``: 0 the
coefficients (``RM_IHPSG13_1P_256x16_c2_bm_bist``), 1 and 2 the delay lines of
local contexts 0 and 1 (``RM_IHPSG13_2P_256x32_c2_bm_bist``) and 3 the trace
(``RM_IHPSG13_1P_256x64_c2_bm_bist``). A memory test runs in this order:

1. Release ``rst_n`` with ``clk`` running, clear ``CTX_ENABLE`` and leave the
   measurement idle. A start is refused otherwise.
2. Bring the TAP to Run-Test/Idle and shift ``0b1000`` into the instruction
   register.
3. Shift 34 bits with bit 0 set through the data register. The start is taken
   at Update-DR.
4. Shift the data register again with bit 0 clear until ``BUSY`` has been seen
   set and then clear. The flags cross from ``clk`` through synchronisers and
   change only while ``BUSY`` is set, so the captures before ``BUSY`` is seen
   set can still show the previous result.
5. Read the flags of the last capture. Every done flag must be set and every
   fail flag clear, and ``REFUSED`` set means that no test ran.

A run makes March C- over every word of port A of all four macros of each
slice and then over port B of both delay lines, two passes of 2,560 cycles,
which is about 37 us at 140 MHz. The same flags are readable in
``BIST_RESULT`` (``0x80B``), and ``BIST_BUSY`` is bit 8 of ``STATUS``. While a
test runs, coefficient, ``CTX_ENABLE`` and ``CONTROL`` accesses are refused.
The coefficient and trace contents are undefined afterwards, so the
coefficients must be loaded again.

Not checked
-----------

- The acceptance simulation (``make acceptance``) runs the routed netlists of
  the top and all four slices with the kit's SRAM models in zero delay, except
  0.1 ns from clock to output on every flop and latch. Timing is left to the
  static timing of sign-off, and no simulation is annotated with delays.
- Its injected fault is one read data bit of one macro held at 1. Other faults
  of the arrays, the address decoders and port B are covered by March C- in
  principle but were not injected.
- Its workload is one short measurement with all eight contexts, checked word
  by word against the reference model. The other vector cases run on the RTL
  alone.
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no timing mode, and
  no test patterns or fault coverage have been produced.
- The TAP has been simulated against its instructions but not checked with an
  IEEE 1149.1 compliance tool, and no BSDL file is provided.
- The chip's own supply above the taps is not modelled. The block's drop is
  judged from the taps down.
