ACLR engine interface
=====================

This document specifies what is seen at the ports and registers of
``aclr_engine`` and of its partition ``aclr_slice``. The data path and its
arithmetic are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Domain
   * - ``clk``
     - 7.14 ns
     - ``rst_n``
     - core, slices, memory BIST
   * - ``reg_clk``
     - 20 ns
     - ``reg_rst_n``
     - register port
   * - ``jtag_tck``
     - 50 ns
     - ``jtag_trst_n``
     - TAP

The three clocks are asynchronous to each other. Each reset is active low and
asserted asynchronously. ``rst_n`` and ``reg_rst_n`` are released through
two-stage synchronisers in their own domains. ``jtag_trst_n`` is released
directly, and the TAP leaves Test-Logic-Reset at the first rising edge of
``jtag_tck`` with ``jtag_tms`` low.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Clears
     - Other ports meanwhile
   * - ``rst_n``
     - every core and slice register, the global and slice registers to
       their reset values, the measurement to idle and ``CTX_RUN`` to zero.
       The coefficient and trace contents are undefined afterwards, and the
       coefficients must be loaded again.
     - Samples are ignored and ``m_axis_tvalid`` is low. A register request
       whose acknowledge had reached the ``reg_clk`` side completes with the
       core's answer, because read data and error are held in core registers
       without reset. The register port holds any other request without
       acknowledging it and completes it once the core has left reset. The
       TAP keeps working, and an MBIST start is
       refused. A start that the core had taken is lost, or taken again
       after the reset if its handshake had not yet closed. Done flags all
       clear with ``BUSY`` and ``REFUSED`` low show that it was lost.
   * - ``reg_rst_n``
     - the register port's state. ``reg_ack`` is low.
     - A transfer already passed to the core completes there, and its
       acknowledge is discarded. A new request is held until the core side
       shows that the old transfer has ended, then performed normally.
   * - ``jtag_trst_n``
     - the TAP to Test-Logic-Reset, with IDCODE selected.
     - A memory BIST that the core has taken continues, one whose start is
       held for a coefficient access included, and its result stays
       readable.

No port accepts a transfer while the logic behind it is in reset.

Top ports
---------

Delays are against the named clock, from its mean arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk, 3.2 ns
     - west
     - sample, I in bits 15:0, Q in bits 31:16, two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk, 3.2 ns
     - west
     - one sample every fourth cycle, no backpressure
   * - ``trigger``
     - in
     - 1
     - clk, 3.9 ns
     - west
     - starts a sweep on a rising edge
   * - ``m_axis_tdata``
     - out
     - 64
     - clk, 2.9 ns
     - east
     - bin word, count in bits 63:48, power sum in bits 47:0
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk, 2.9 ns
     - east
     - AXI4-Stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk, 2.9 ns
     - east
     - last bin of a context
   * - ``m_axis_tid``
     - out
     - 3
     - clk, 2.9 ns
     - east
     - context number
   * - ``m_axis_tready``
     - in
     - 1
     - clk, 3.2 ns
     - east
     - AXI4-Stream ready
   * - ``reg_clk``
     - in
     - 1
     -
     - east
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     -
     - east
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk, 10 ns
     - east
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk, 10 ns
     - east
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk, 10 ns
     - east
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk, 10 ns
     - east
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk, 10 ns
     - east
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk, 10 ns
     - east
     - read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - reg_clk, 10 ns
     - east
     - access refused, valid while ``reg_ack`` is high
   * - ``jtag_tck``
     - in
     - 1
     -
     - south
     - TAP clock
   * - ``jtag_trst_n``
     - in
     - 1
     - jtag_tck, 25 ns
     - south
     - TAP reset, active low
   * - ``jtag_tms``
     - in
     - 1
     - jtag_tck, 25 ns
     - south
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - jtag_tck, 25 ns
     - south
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - jtag_tck falling, 25 ns
     - south
     - test data out, changes on the falling edge, 0 when not shifting
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - south
     - opens every clock gate and bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 20
     - clk
     - south
     - chains 0 to 15 through the slices (four each), 16 to 19 in the top
   * - ``scan_out``
     - out
     - 20
     - clk
     - south
     - chain outputs

Register port
-------------

The port uses a four-phase handshake in the ``reg_clk`` domain. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The
engine performs the access and raises ``reg_ack``, with ``reg_rdata`` and
``reg_err`` valid for as long as ``reg_ack`` is high. The host then drops
``reg_req``, and the engine drops ``reg_ack``. The host may raise the next
request once ``reg_ack`` is low. An access that is refused has no effect, sets
``reg_err`` and reads as zero.

An access to a slice whose clock is stopped opens that clock and completes
normally, only later.

Register map
------------

The 12-bit word address space holds 512 words for each slice and the global
registers above them.

.. list-table::
   :header-rows: 1

   * - Address
     - Block
   * - ``0x000 + 0x200 * s``
     - slice ``s`` coefficient words, 256
   * - ``0x100 + 0x200 * s``
     - slice ``s`` registers, 256
   * - ``0x800`` to ``0xFFF``
     - global registers

An address that holds no register reads as zero with ``reg_err`` set, and a
write to it is refused. A write to a read-only register is refused with
``reg_err``. Bits that no field names read as zero, and writes to them are
ignored.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x800``
     - ``ENGINE_ID``
     - R
     - ``0x41434C52``
     - identifies the engine
   * - ``0x801``
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START`` arms a measurement, bit 1 ``ABORT`` ends it without a
       drain. A write with both bits set acts as ``START`` alone. The
       register reads as zero.
   * - ``0x802``
     - ``STATUS``
     - R, W1C
     - 0
     - bits 1:0 ``STATE`` (0 idle, 1 armed, 2 sweep, 3 drain); sticky bits,
       cleared by writing 1: bit 4 ``DONE``, bit 5 ``TRIG_IGNORED``, bit 6
       ``SAMPLE_ERROR``; bit 8 ``BIST_BUSY`` (read only)
   * - ``0x803``
     - ``CTX_ENABLE``
     - RW
     - 0
     - bit ``c`` enables context ``c``
   * - ``0x804``
     - ``CTX_RUN``
     - R
     - 0
     - bit ``c`` is set while context ``c`` runs
   * - ``0x805``
     - ``CTX_SETTLED``
     - R
     - 0
     - bit ``c`` is set once running context ``c`` has settled
   * - ``0x806``
     - ``GATE_DELAY``
     - RW
     - 0
     - cycles from the trigger's gate opening to bin 0, 0 to 65,535
   * - ``0x807``
     - ``BIN_LENGTH``
     - RW
     - 16
     - cycles per bin, 16 to 65,535
   * - ``0x808``
     - ``BIN_COUNT``
     - RW
     - 128
     - bins per sweep, 1 to 128
   * - ``0x809``
     - ``SWEEP_COUNT``
     - RW
     - 1
     - sweeps per measurement, 1 to 65,535
   * - ``0x80A``
     - ``SWEEPS_DONE``
     - R
     - 0
     - sweeps completed in the current or last measurement
   * - ``0x80B``
     - ``BIST_RESULT``
     - R
     - 0
     - bits 15:0 fail flag per macro, bits 31:16 done flag per macro, macro
       ``4s + i`` for slice ``s`` and macro ``i`` (0 coefficients, 1 and 2
       delay lines of local contexts 0 and 1, 3 trace)

``GATE_DELAY``, ``BIN_LENGTH``, ``BIN_COUNT`` and ``SWEEP_COUNT`` can be written
only while the measurement is idle. A write at another time, or of a word
whose value lies outside the stated range, is refused.

Slice registers
~~~~~~~~~~~~~~~

Offsets are from ``0x100 + 0x200 * s``. Local context 0 of slice ``s`` is
context ``2s`` and local context 1 is ``2s + 1``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - ``0x00``
     - ``FREQ0``
     - RW
     - 0
     - NCO phase increment of local context 0, 32 bits, in units of
       ``f_sample / 2**32``
   * - ``0x01``
     - ``FREQ1``
     - RW
     - 0
     - the same for local context 1
   * - ``0x02``
     - ``COEF_SET``
     - RW
     - 0
     - bits 1:0 tap set of local context 0, bits 5:4 of local context 1
   * - ``0x03``
     - ``SLICE_STATUS``
     - R
     - 0
     - bits 1:0 running, bits 5:4 settled, per local context

A context reads ``FREQ`` and ``COEF_SET`` in every cycle, so they should be
written while the context is stopped.

Coefficient words
~~~~~~~~~~~~~~~~~

Word ``64 * set + j`` holds tap ``h[j]`` of a set, a 16-bit two's complement
value in bits 15:0. Bits 31:16 are written as zero and read as zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Coefficient read or write while either context of the slice runs
     - refused with ``reg_err``; the filter reads the macro in every cycle
   * - Coefficient, ``CTX_ENABLE`` or ``CONTROL`` access taken while the
       memory BIST runs, from the core cycle after its start is taken until
       ``BUSY`` clears
     - refused with ``reg_err``; nothing is written
   * - Memory BIST start taken while a coefficient access is in progress
       (from the core cycle in which the core takes the access until the
       slice answers it), or in the same core cycle
     - the access completes normally, with ``reg_err`` low: a read returns
       the addressed word and a write is made before the March, which then
       overwrites it. The start is not refused: ``BUSY`` is set when it is
       taken, and the March begins only after the slice has answered. A
       later coefficient access is refused as in the row above. So every
       coefficient access that meets a start either returns its own word
       with ``reg_err`` low or is refused with ``reg_err`` high and reads
       zero. Releases 1.0 to 1.2.1 do not hold the start: there such an
       access is not refused, a read can return another word and a write
       can be lost, both with ``reg_err`` low
   * - Integrator and collector on one trace macro
     - the integrator has priority and its read-modify-write is never split;
       the collector's read waits
   * - Register access to a slice whose clock is stopped
     - the clock controller starts the slice clock, and the access completes
   * - Trigger while a sweep runs, while not armed, or while results drain
     - ignored, sets ``TRIG_IGNORED``
   * - ``START`` while a measurement is armed, running or draining
     - refused with ``reg_err``
   * - ``ABORT`` while idle
     - has no effect
   * - ``ABORT`` during a drain
     - the engine returns to idle. A beat that ``m_axis`` already offers
       stays until it is accepted, framed as its bin, and no further beat
       follows
   * - ``ABORT`` that meets the end of a drain
     - the engine returns to idle, and ``DONE`` may or may not be set
   * - ``CTX_ENABLE`` written during a measurement
     - accepted. A set bit takes effect at the next ``START``, and a cleared
       bit stops its context when the measurement returns to idle
   * - ``CTX_ENABLE`` bit cleared while idle
     - the context stops at once
   * - Bin sum or count reaching all ones
     - saturates and stays at all ones until the next measurement's first
       sweep
   * - Memory BIST start while a context is enabled or running, the
       measurement is not idle, the memory BIST is busy, or the core is in
       reset
     - refused; ``REFUSED`` is set in the TAP's MBIST register
   * - ``CTX_ENABLE`` or ``CONTROL`` write taken in the same core cycle as a
       memory BIST start
     - both are taken, and the March runs with the written value. The host
       must not write either register while a start it has requested may
       still be pending
   * - Drain after the last sweep
     - begins only after every slice reports that its last read-modify-write
       is complete

JTAG TAP
--------

The TAP controller, the 4-bit instruction register, which captures
``0b0101``, and the ``IDCODE`` and ``BYPASS`` instructions follow IEEE 1149.1.
The TAP has no boundary-scan register and no ``SAMPLE/PRELOAD`` or ``EXTEST``
instruction.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0b0001``
     - 32 bits, ``0x1AC1E0B3``, selected after reset
   * - ``MBIST``
     - ``0b1000``
     - 34 bits, below
   * - ``BYPASS``
     - ``0b1111`` and every other code
     - 1 bit, captures 0

The MBIST register captures the fail flags in bits 15:0, the done flags in
bits 31:16, ``BUSY`` in bit 32 and ``REFUSED`` in bit 33. An Update-DR with
bit 0 set requests a start. A start sets ``BUSY``, clears ``REFUSED`` and
runs March C- on every port of all 16 macros at the core clock. The done and
fail flags are cleared after ``BUSY`` is set, and ``BUSY`` clears after the
final flags are written, so the flags change only while ``BUSY`` is set. A
refused start sets ``REFUSED`` and leaves the other flags as they
were. The coefficient and trace contents are undefined after a BIST run.

Slice ports
-----------

All slice ports lie on the slice's south edge. Every input is registered at
the pin and every output comes from a register. All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - slice clock, gated in the top
   * - ``rst_n``
     - in
     - 1
     - synchronised core reset, active low, released again inside the slice
       through a two-stage reset synchroniser
   * - ``smp_valid``
     - in
     - 1
     - sample valid, one cycle in four
   * - ``smp_data``
     - in
     - 32
     - sample, I in bits 15:0, Q in bits 31:16
   * - ``smp_index``
     - in
     - 4
     - sample index, modulo 16
   * - ``gate_run``
     - in
     - 2
     - running state of the local contexts
   * - ``gate_start``
     - in
     - 1
     - one-cycle pulse at a measurement start; sets the first-sweep flags
   * - ``gate_open``
     - in
     - 1
     - the sweep's gate is open
   * - ``gate_bin``
     - in
     - 7
     - current bin
   * - ``gate_bin_end``
     - in
     - 1
     - last cycle of a bin, while ``gate_open`` is high
   * - ``gate_sweep_end``
     - in
     - 1
     - with ``gate_bin_end`` of the last bin of a sweep; clears the
       first-sweep flags
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 9
     - bit 8 = 0 coefficient word, 1 slice register; bits 7:0 word
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge, with read data and error
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``cfg_err``
     - out
     - 1
     - access refused
   * - ``trc_req``
     - in
     - 1
     - one-cycle trace read request
   * - ``trc_addr``
     - in
     - 8
     - bit 7 local context, bits 6:0 bin
   * - ``trc_valid``
     - out
     - 1
     - one-cycle, with the trace word
   * - ``trc_data``
     - out
     - 64
     - trace word
   * - ``trc_busy``
     - out
     - 1
     - an accumulation or read-modify-write of a bin is pending
   * - ``bist_start``
     - in
     - 1
     - one-cycle start of March C- on the slice's four macros
   * - ``bist_done``
     - out
     - 4
     - done flag per macro, cleared by a start
   * - ``bist_fail``
     - out
     - 4
     - fail flag per macro, cleared by a start
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - opens the slice's clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

The top sends at most one configuration request and one trace request at a
time to a slice, and waits for its ``cfg_ack`` or ``trc_valid``. A slice
answers a configuration request within 16 cycles. ``trc_busy`` rises within
two cycles of the slice receiving ``gate_bin_end`` and stays high until that
bin's read-modify-write has been written.
