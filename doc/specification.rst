ACLR engine specification
=========================

The ACLR engine measures the power of up to eight channels of one complex
baseband stream at once, five of them for a standard main, adjacent and
alternate channel leakage ratio measurement. It is built in IHP SG13G2 for a
core clock of 140 MHz (7.14 ns) in two levels. The partition ``aclr_slice`` is
hardened once and placed four times (``u_slice0`` to ``u_slice3``), and the top
``aclr_engine`` holds the four slices and the shared units. Slice ``s`` serves
contexts ``2s`` and ``2s + 1``, called its local contexts 0 and 1.

The ports and registers are specified in the interface specification, which
also states the outcome wherever two requests can meet on one address or
resource. This document gives the data path, its arithmetic and timing, the
clocking, the floorplan and the budgets.

Data flow
---------

The front end delivers one complex sample every fourth core cycle on
``s_axis``. Every running context mixes the stream to its channel with its own
numerically controlled oscillator (NCO), decimates it by two in a fifth-order
CIC filter, filters and decimates it by two again in the channel filter,
squares the result and adds it into the current time bin of the trace memory.

.. list-table:: Rates per context
   :header-rows: 1

   * - Stage
     - Output rate
     - Word
   * - Input sample
     - one every 4 cycles
     - 16-bit I and Q
   * - Mixer
     - one every 4 cycles
     - 17-bit I and Q
   * - CIC
     - one every 8 cycles
     - 16-bit I and Q (22 bits inside)
   * - Channel filter
     - one every 16 cycles
     - 18-bit I and Q (40-bit accumulators)
   * - Power detector
     - one every 16 cycles
     - 36-bit unsigned
   * - Time bin
     - one per bin end
     - 48-bit sum and 16-bit count

Sample index and frame
~~~~~~~~~~~~~~~~~~~~~~

The top accepts samples while at least one context runs, and numbers the
accepted samples from zero after the core reset. The sample with index ``k``
is the one whose ``s_axis_tvalid`` is sampled high at the clock edge
``a(k)``. While no context runs the sample input registers are not clocked. The source must present exactly one sample every four
cycles while any context runs, so ``a(k + 1) = a(k) + 4``. A sample accepted
less than four cycles after the previous accepted one sets the sticky status
bit ``SAMPLE_ERROR``, and results are then undefined until a measurement start
that comes at least 512 cycles after the last such short gap. A longer gap is
allowed while no context runs.

The top sends the low four bits of the index with every sample to all slices.
Each slice derives its 64-cycle frame, its CIC decimation phase and its filter
decimation phase from this index, never from a free-running counter of its
own. A slice whose clock was stopped is therefore in phase with the others as
soon as it sees the next sample.

NCO and mixer
~~~~~~~~~~~~~

Each context has a 32-bit phase accumulator. When a context starts at sample
``k0`` its phase is zero for that sample, and it advances by the context's
``FREQ`` register with every later sample::

    theta(k) = ((k - k0) * FREQ) mod 2**32
    p(k)     = theta(k) >> 22                    (10 bits)

The sine table holds a quarter wave with a half-step offset, so that every
quadrant is an exact mirror of the first::

    Q[i] = round(32767 * sin(2 * pi * (i + 0.5) / 1024)),  i = 0 .. 255
    sin10(p) = +Q[p mod 256]          for p in 0 .. 255
               +Q[255 - (p mod 256)]  for p in 256 .. 511
               -Q[p mod 256]          for p in 512 .. 767
               -Q[255 - (p mod 256)]  for p in 768 .. 1023
    cos10(p) = sin10((p + 256) mod 1024)

``round`` rounds half away from zero. The mixer rotates the sample by the
negative phase, keeps 17 bits and rounds half up::

    c = cos10(p(k)),  s = sin10(p(k))
    u_i(k) = (x_i * c + x_q * s + 2**14) >> 15
    u_q(k) = (x_q * c - x_i * s + 2**14) >> 15

Here ``>>`` is an arithmetic shift. The magnitude of either output is at most
46,340, so 17 bits hold it. A full-scale input at 45 degrees of phase gives
-46,340, which does not wrap in 17 bits but would in 16.

CIC decimator
~~~~~~~~~~~~~

The CIC has five integrators at the input rate and five combs with a
differential delay of one at the output rate, on 22-bit two's complement words
for each component. Its gain is 32, so its output magnitude is at most
1,482,880 and fits 22 bits. Internal integrator words wrap, as usual for a CIC,
and the output is exact. The output is taken after every odd sample index and
is scaled into the 16-bit delay-line word::

    w(n) = fifth difference of the fifth running sum, after sample k = 2n + 1
         = sum over i = 0 .. 5 of C(5, i) * u(2n + 1 - i)
    v(n) = (w(n) + 32) >> 6                     (16 bits, at most 23,170)

When a context starts, its integrators and comb delays are cleared, so the CIC
sees zero input before ``k0``.

Channel filter
~~~~~~~~~~~~~~

The channel filter is a decimate-by-two FIR filter of ``T = 8 * N_LANES`` real
16-bit taps, with ``N_LANES = 4`` and ``T = 32``::

    acc(m) = sum over j = 0 .. T-1 of h[j] * v(2m + 1 - j)      (40 bits)
    y(m)   = clamp((acc(m) + 2**13) >> 14, -131071, +131071)     (18 bits)

Each context's CIC outputs ``v`` are written into that context's delay-line
macro at consecutive addresses, wrapping at 256, with I in bits 15:0 and Q in
bits 31:16. The
taps come from the coefficient macro at address ``64 * COEF_SET + j``. Four
sets of up to 64 taps fit, and the filter uses the first ``T`` of a set. The
reference model provides a root-raised-cosine set and a brickwall set, both
with the CIC's passband droop compensated, scaled so that the taps of a set sum
to about 16,384.

The filter has ``N_LANES`` multiply-accumulate lanes. The plan allows 4 to 6
lanes, chosen to bring a slice nearest 17,500 cells. Four lanes already give
more than that, so ``N_LANES`` is 4, and the block schedule below relies on a
frame of 64 cycles, which is 16 samples. Each lane contains two
16 x 16 multipliers and two 40-bit accumulators, for I and Q. The filter works
in blocks of ``T`` cycles. In cycle ``j`` of a block every lane takes the same
tap ``h[j]``, which is the one read of the coefficient macro in that cycle,
and lane ``l`` takes ``v(2m + 2l + 1 - j)``, so the lanes compute the
``N_LANES`` consecutive outputs ``y(m)`` to ``y(m + N_LANES - 1)`` side by
side. Lane ``l + 1`` uses each sample two cycles after lane ``l``, so the
samples move from lane to lane through two registers, and only lane 0 is fed
from the delay line. A block needs ``T + 2 * N_LANES - 2`` samples, of which
the newest ``2 * N_LANES - 2`` must be in the chain when the block starts.
Each context therefore has its own sample chain, loaded during the other
context's block. A frame of ``2T = 64`` cycles holds one block of each
context.

The blocks are tied to the sample index. Local context 0's block computes
``y(4F)`` to ``y(4F + 3)`` and starts once ``v(8F + 7)``, which follows sample
``16F + 15``, is in its delay line. Local context 1's block computes
``y(4F + 2)`` to ``y(4F + 5)`` and starts 32 cycles later, once ``v(8F + 11)``
from sample ``16F + 23`` is in. With 4 lanes this makes the two blocks of a
frame back to back.

Paced output
~~~~~~~~~~~~

The lanes finish a block together, and the block's results are copied to the
context's output registers as it ends. Lane ``l``'s result is passed on
``16 * l`` cycles after lane 0's. Every filtered sample then reaches the
detector at the same latency from its newest input sample. Output ``y(m)`` of
either local context depends on samples up to ``4m + 3``, and is taken by the
integrator in cycle::

    t(m) = a(4m + 3) + L

with the same constant ``L`` for both contexts and every slice. ``L`` is the
one number by which the reference model places outputs in time, and it is
given in the table of constants below. Without pacing the integrator would bin
up to ``N_LANES`` samples at once and leave short bins empty.

Power detector and integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of a filtered sample is::

    P(m) = y_i(m)**2 + y_q(m)**2           (36 bits, at most 2 * 131071**2)

One squarer serves both local contexts. Each context has a bin accumulator of a
48-bit sum and a 16-bit count. Output ``y(m)`` is added to it when, in cycle
``t(m)``, the integrator's gate register is open and the context is running
and settled. Both parts saturate at all ones.

At the end of every bin the accumulator is added into the context's trace word
by a read-modify-write of the trace macro, and then cleared. The trace word at
address ``128 * c + b`` (local context ``c``, bin ``b``) holds the sum in bits
47:0 and the count in bits 63:48. The addition saturates each part at all
ones, and all ones means that the part overflowed. In the first sweep of a
measurement the old word is taken as zero, so every bin of a running context
is written in that sweep, with a zero sum and count where the context's gate
was held closed.

One full-scale sample adds up to ``2**35`` to a sum, so a sum cannot saturate
while the number of samples in a bin over all sweeps is at most 8,191. The
guaranteed range is therefore::

    (BIN_LENGTH / 16) * SWEEP_COUNT <= 8,191

Starting, settling and stopping a context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context runs while its bit in ``CTX_RUN`` is set. At a measurement start
``CTX_RUN`` takes the value of ``CTX_ENABLE``. A cleared enable bit stops its
context at once while no measurement is armed, running or draining, and
otherwise when the measurement returns to idle. A set bit waits for the next
measurement start. An enabled context therefore keeps
running from one measurement to the next, settled, and a context that stays
running across measurements is not restarted.

A context that goes from stopped to running starts at the first sample ``k0``
that reaches its slice after the change with ``k0 mod 16 = 0`` for local
context 0, or ``k0 mod 16 = 8`` for local context 1. These are the phases at
which each context's blocks begin. Its NCO phase is zero for that sample and
its CIC is cleared. When a context stops, the filter abandons its block in
progress and discards its pending outputs. Its delay line still holds old
samples, so its gate is held closed for its first 16 filtered outputs,
``y(k0 / 4)`` to ``y(k0 / 4 + 15)``, which span 256 cycles. From ``y(k0 / 4 +
16)`` on, every tap and every CIC term comes from samples at or after ``k0``.
``CTX_SETTLED`` shows which running contexts have passed this point.

Sweep-gate timer
~~~~~~~~~~~~~~~~

A measurement is armed by a write of ``START`` and runs ``SWEEP_COUNT`` sweeps.
Each sweep is started by a rising edge on ``trigger``. Let ``E`` be the clock
edge at which the input register first samples ``trigger`` high after a low.
The trigger passes the capture register, the timer, the distribution register,
the slice input register and the integrator's gate register, so with a gate
delay of 0 the gate register opens at edge ``E + 4``, in the same cycle in
every slice, and within the required 6 cycles. With ``GATE_DELAY = D``,
``BIN_LENGTH = B`` and ``BIN_COUNT = N``, bin ``b`` of the sweep covers the
cycles::

    E + 4 + D + b * B  <=  t  <  E + 4 + D + (b + 1) * B,     b = 0 .. N-1

A trigger whose ``E`` comes at least ``D + N * B + 1`` cycles after the ``E``
of the running sweep starts the next sweep, and an earlier one is ignored. A
trigger is also ignored while no measurement is armed and while a measurement's
results are being drained. Every ignored trigger sets the sticky status bit
``TRIG_IGNORED``. After the last sweep the collector drains the trace words of
every running context to ``m_axis``, in ascending context order and bins 0 to
``N - 1`` within a context, with ``m_axis_tlast`` on each context's last bin.
The drain begins only after every slice reports that its last read-modify-write
is complete. When the last beat has been accepted the engine returns to idle
and sets ``DONE``.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N_LANES``
     - 4
     - multiply-accumulate lanes per slice
   * - ``T``
     - 32
     - filter taps
   * - ``L``
     - set by the RTL; see the model's ``LATENCY``
     - cycles from ``a(4m + 3)`` to the integrator's cycle for ``y(m)``
   * - Settling
     - 16 outputs
     - outputs held out after a context starts
   * - Trigger path
     - 4 edges after ``E``
     - gate register opens with a gate delay of 0

Size
----

The first synthesis of the slice with four lanes gave 38,273 cells without
buffers and ties, of which 4,625 are flops. The plan's estimate of 17,500
assumed about 12,000 cells for the filter and 1,800 for the detector. In this
kit, which has no full-adder cell, each lane takes 4,723 cells, the NCO and
mixer 5,997, the CIC 5,044 and the detector 5,313, because every adder and
multiplier is built from two-input gates and every context keeps its own
22-bit CIC state and 48-bit bin sums. Four lanes is the smallest count the
plan allows, so the planned size of a slice is corrected to 38,300 cells. The
top's own logic is about 3,400 cells, against the 9,000 planned. The whole
design is therefore about 157,000 cells and 16 macros.

.. list-table:: Planned size by unit, from the first synthesis
   :header-rows: 1

   * - Unit
     - Cells
   * - Channel filter (four lanes and two contexts)
     - 20,600
   * - NCO and mixer
     - 6,000
   * - CIC
     - 5,000
   * - Power detector and integrator
     - 5,300
   * - Scheduler, BIST controller, wrappers and pin registers
     - 1,300
   * - Slice
     - 38,300
   * - Top's own logic
     - 3,400

The slice outline follows from this count and from the growth measured on
the first routed slice. Its core is a 1.5:1 portrait rectangle of 1,189 by
1,784 um, sized for 53% utilisation at the end of the flow, and the top die is
4.88 by 2.01 mm. The implementation manual derives both.

RTL freeze
~~~~~~~~~~

The RTL in ``rtl/`` is frozen as it stands at commit ``d132869``, which is
the last commit that changed it. The slice's core is 1,188.96 by 1,784.16 um
(1.501:1, sized for 53% utilisation) in a die of 1,193.76 by 1,791.72 um, and
the top die is 4,884.48 by 2,014.74 um. A later change to the RTL needs a
reason from a report, a review or a failing test, and is recorded with it.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``de3b3bf``, ``2b9d0b8``
     - the filter's ``odd_index`` assertion waits until the slice's reset
       has been applied once; no logic changes, and synthesis drops the
       flag that it reads
     - gate simulation of the top from random power-up states fired the
       assertion at 5 ns, before the top's reset reached the slices
   * - ``4d8f096``
     - the detector's ``trace_port_rule`` assertion waits in the same way
     - the top's gate simulation of the closure pass fired it from two of
       its random starts, for the same reason
   * - ``1db797f``
     - the collars' ``bist_handover_rule``, the filter's ``single_block`` and
       the scheduler's ``coefficient_port_rule`` wait in the same way
     - with the detector's check waiting, the top's gate simulation fired the
       coefficient collar's check from one random start

Clocks, resets and modes
------------------------

The core clock ``clk`` (7.14 ns) clocks the top's own logic, the slices and the
memory BIST. The register port runs on ``reg_clk`` (20 ns) and the TAP on
``jtag_tck`` (50 ns). Both are asynchronous to ``clk``. Each domain has its
own reset, as the interface specification states.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``reg_clk`` request
     - ``clk``
     - request level through a two-stage synchroniser; address, write flag
       and data held stable in unreset registers until the core has answered
   * - ``clk`` answer
     - ``reg_clk``
     - acknowledge level through a two-stage synchroniser; read data and
       error held stable in core registers without reset
   * - ``jtag_tck`` BIST start
     - ``clk``
     - request level through a two-stage synchroniser, closed by an
       acknowledge level back to ``jtag_tck``
   * - ``clk`` BIST status
     - ``jtag_tck``
     - each flag through a two-stage synchroniser. The done and fail flags
       are cleared in the cycle after ``BUSY`` is set, and ``BUSY`` clears in
       the cycle after the final flags are written, so the flags change only
       while ``BUSY`` is set. ``BUSY`` is read with them.
   * - ``rst_n``, ``reg_rst_n``
     - own domain
     - asserted asynchronously, released through a two-stage reset
       synchroniser

Clock gating
~~~~~~~~~~~~

Each slice clock passes a clock gate beside the clock root in the top, with
its enable register next to it on the ungated clock. The enable register sits
at the root because an enable clocked at the leaves arrives one insertion
delay late. A slice clock runs while a context of the slice runs, while a
register access, a trace read or a read-modify-write of the slice is pending,
while the memory BIST runs, and for 16 cycles after the last of these and
after the core reset. A slice releases its own reset tree through a two-stage
reset synchroniser, which needs those cycles. The
top's sample input and distribution registers are gated off while no context
runs. In idle, with a measurement armed and samples streaming but no context
enabled, every slice clock is stopped and no SRAM is enabled.

Inside a slice, synthesis infers clock gates (``sg13g2_slgcp_1``) from the
load enables of the register banks, so each context's data path is clocked
only while it has work.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 7.14 ns, ``reg_clk`` 20 ns, ``jtag_tck`` 50 ns
     - ``scan_en = 0``, ``test_mode = 0``
   * - ``shift``
     - every clock 40 ns (25 MHz)
     - ``scan_en = 1``, ``test_mode = 1``: every clock gate open, reset
       synchronisers bypassed
   * - ``bist``
     - ``clk`` 7.14 ns, others as ``func``
     - the BIST controllers drive the macros through their BIST pins,
       clocked like the functional ports

Timing is closed at ``slow_1p08V_125C`` with maximum RC and at
``fast_1p32V_m40C`` with minimum RC, with 5% OCV derates early and late,
setup uncertainty 0.215 ns and hold uncertainty 0.05 ns. The typical corner
gives power and IR drop.

Test
----

Scan is inserted by the flow at each level. A slice has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, and its chains reach top ports 0 to 15
(slice ``s`` on ``4s`` to ``4s + 3``). The top's own chains use ports 16 to 19.
A chain never mixes clocks and never ends on the first stage of a
synchroniser.

Memory BIST runs March C- on every port of all 16 macros at 140 MHz and is
started from the TAP. Each slice has a BIST controller and a collar at each
macro. The top's MBIST controller checks that no context is enabled or running
and that the measurement is idle, starts the slices, and collects a done and a
fail flag for each macro.

Power
-----

Three workloads are defined: full load (all eight contexts running with the
gate open), idle (armed and streaming, no context enabled) and partial load
(contexts 0 and 1 running). Idle standard-cell power must be at most 15% of
full load and partial load at most 40%. At least 92% of all flops, counted over
the whole design, are behind clock gates. No SRAM is enabled in a cycle
without an access.

The supply enters the top at five taps per rail on TopMetal2, three on the
north edge (at 1/6, 1/2 and 5/6 of the width) and two on the south edge (at
1/4 and 3/4). The static drop must be at most 2% at 1.25 times full-load power.
Static drop scales with current, so this is 1.6% at full load, shared as 0.8%
in the slice and 0.8% in the top.

Verification
------------

The Python reference model is bit-exact for the slice data path, the timer and
the collector, and generates the testbench's vector cases. The self-checking
testbench ``aclr_engine_tb`` drives the top and tests the slices where they
stand. Its full-load run prints ``FIGURE filtered_samples_per_kcycle``, which is
1000 times the sum of all bin counts of all contexts over the gate-open cycles,
measured over at least 16,384 gate-open cycles. Because outputs are paced a
correct design gives 500, less at most 0.49 for the window's edges.

The kit macros are simulated with the kit's functional models plus a monitor
on every port's functional and BIST enables (``tb/sram_models.sv``), sampled
in every core clock cycle. The runs ``idle``, ``access``, ``resets`` and
``jtag_bist`` fail if any enable is asserted while nothing may access a
macro: armed in idle, register accesses with no context running, after a core
reset, and between memory BIST runs. The same monitor fails on a macro's
``BIST_EN`` held high in those windows and during a core reset that comes in
mid-BIST. The coefficient macro's model also counts its slice's clock edges,
and the run ``access`` checks the clock hold of each slice after a core reset
and after a register access to a stopped slice.

The multicycle on the release of ``jtag_trst_n`` relies on ``jtag_tdo``
holding 0 after every release until the falling ``jtag_tck`` edge that follows
the first rising edge, and the testbench checks this at the top's pins. The
run ``resets`` releases the TAP twice in mid-scan with ``jtag_tms`` low, once
at a falling edge and once while ``jtag_tck`` is high, and fails unless the
check has seen both releases and a falling edge ahead of the first rising one.
A planted fault in which ``jtag_tdo`` takes ``jtag_tdi`` in Test-Logic-Reset
must make that run fail, in sign-off's faults check and in
``make fault-tap-release``.
