Testbench, coverage and mutants
===============================

These runs of ``signoff run --only bench,coverage,mutants`` decided changes to
the RTL or the bench. Each figure is from the run named.

Model latency
-------------

The first bench run against the RTL matched every bin count and no sum::

    fail run/test=workload: BENCH FAIL beat 0: got ... count 8 sum 00001b91b420,
    expected ... count 8 sum 00001c81e6eb

The cases had been generated with a placeholder ``LATENCY`` of 160. The RTL
gives ``L = 121`` (73 cycles to the filter and the filter's 48). With the
model set to 121 and the cases regenerated, eight of nine runs matched bit
for bit, and the workload printed 500 filtered samples per kcycle.

Slice status and reset
----------------------

The ninth run failed on ``SLICE_STATUS``, whose running bits showed the
started state instead of ``CTX_RUN`` as the interface states. The scheduler
now reports the running state.

After the slice gained its own reset stage (placement run 1 missed recovery
by 2.3 ns through the reset tree), register accesses to a stopped slice got no
acknowledge, because a slice whose clock is stopped never released its reset.
The clock controller now runs each slice clock for 16 cycles after the core
reset.

RTL as synthesis reads it
-------------------------

The mutant check first runs the bench on the RTL as Yosys reads it, with no
mutant. That run failed twice where the RTL run passed::

    BENCH FAIL CTX_SETTLED is 00000003, running contexts ff
    BENCH FAIL beat 8: got tid 1 tlast 0 count 28 sum 000000000000,
    expected tid 1 tlast 0 count 1

The first came from a variable part-select on the left of an assignment in
the settled-flags poll, which is now written as a loop over the four slices.
The second was a real fault that zero-initialised simulation hid: the bin
accumulators had no reset and were not cleared at a measurement start, so a
bin aborted in mid-sweep, or a context that never started, left its count to
the next measurement. Both are now cleared. Ten random seeds of ``bins`` and
``jtag_bist`` with randomised initial state then passed.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - aclr_engine
     - 24 of 30
     - 18 of 20
     - 26 of 30
     - 19 of 20
   * - aclr_slice
     - 26 of 30
     - 16 of 20
     - 26 of 30
     - 17 of 20

The bench gained walking-bit read-back of every slice register, a lone
context in each slice compared across slices, captures of the MBIST register
right after a start, and coefficient refusal before the first sample. The
survivors left change nothing that the specification defines at the ports:

* inverted BIST write enables of a delay line, whose extra writes carry the
  same address and data as the port under test;
* a register request sent one cycle before a stopped slice's clock runs,
  which still meets the first gated edge;
* a trace macro read enable stuck at 1, which costs power only;
* a shorter clock hold after reset, still longer than the slice needs;
* BIST compare and March accesses suppressed, which a fault-free macro model
  cannot show;
* CIC state writes that settling hides;
* ``trc_busy`` rising two cycles late, which the drain's own wait covers.

Coverage at the same time was 98.5% of lines and 97.4% of branches at the
top, and 98.3% and 96.7% at the slice. The engine's mutant figure sits exactly
at the bar of 26.

After scan was listed under ``[[inserted]]``, the engine's mutants fell to 25
of 30, on an idle machine too. The new survivor was a lost reset of a
collar's ``bist_mode`` (mutant 27), which the earlier run had set aside by
rule because it changes only a macro's pins while the macro is idle. With
``test_mode`` held at 0 by ``[[inserted]]`` the rule no longer set it aside;
with only ``scan_en`` held it did, and the check passed again (26 of 30).
The top's configuration therefore holds only ``scan_en``. Its rtl check has
not run yet, and may need ``test_mode`` held as the slice's does.

Top with ``test_mode`` held
---------------------------

The top's rtl check was run on the placed top with only ``scan_en`` held and
failed::

    fail registers: 661 of 861 registers' next states differ from the RTL:
    u_clock_control.gen_slice[0].hold[0], ...

The inferred clock gates of the top get their test enable from ``test_mode``
after synthesis, so with ``test_mode`` free each gated register also loads
whenever the test enable is high. With ``test_mode`` held at 0, as at the slice,
rtl and equiv passed (6 of 6 items each). The top now holds both inputs.

The mutants were then run again (``--only mutants -j 5``, 478 s) and gave 25 of
30 of all mutants against the bar of 85% (26), and 19 of 20 of the control
draw. The survivors of the full draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 2
     - ``a_bist_wen`` of a delay line inverted
     - the extra writes carry the address and data of the port under test,
       and a fault-free macro model returns the same words
   * - 4
     - a register request sent while ``slice_clock_on`` of a stopped slice is
       still low
     - the slice's clock enable is already set, so the request still meets the
       first gated edge
   * - 16
     - the trace macro's read enable stuck at 1
     - the macro reads in every cycle, which breaks the rule that no SRAM is
       enabled without an access but changes no port. The wrapper's assertions
       do not compare the read enable with the requests, and are not part of
       the netlist that the mutants run on.
   * - 17
     - the slice clock hold counts down faster
     - the slice needs fewer cycles than the hold gives
   * - 27
     - a delay-line collar's ``bist_mode`` never reset
     - it follows ``bist_enable`` from the first clock edge. Its set-aside proof
       (``proofs/proof27.log``) ended at the tool's CPU limit with an empty log,
       so it stays a survivor.

None of the five changes what the bench can see at the ports, and no bench
change was made for them in this pass. Mutant 16 shows a weakness of the
bench: the rule that no SRAM is enabled without an access is checked only as
the wrappers' MEN rule, not against the accesses. The miss stands in
``signoff/pending`` as ``aclr_engine:mutants``.

Enable monitor and the last survivors
-------------------------------------

The top's mutant check stood at 27 of 30 of all mutants and 20 of 20 of the
control draw, with mutants 4, 17 and 27 surviving. A run on commit
``ef52b21`` gave the same figures and survivors in 520 s. Two bench changes
answer mutants 17 and 27, and the check now gives 29 of 30 and 20 of 20.

The model of each slice's coefficient macro counts the rising edges at its
clock pin, which is the slice clock, and notes the edge at which its
functional port is accessed. It finds its slice in its own instance path. The
count is taken in the model because the bench does not reach into the design,
and the mutant check simulates a flattened netlist in which the slices have
no ports left. The run ``access`` now starts with a core reset, then writes
and reads one coefficient word of each slice in turn, each time after the
slice clock has been stopped for 32 cycles.

The specification (Clock gating) runs a slice clock for 16 cycles after its
last activity and after the core reset. The core leaves reset at the second
core edge after ``rst_n`` rises, so each slice clock must give 16 edges after
that edge, and the enable register beside its gate may add one. A
coefficient read stays pending until its word has passed the slice's output
register and the core has taken it, two edges after the macro read, so at
least 18 edges follow the read. A write may still be made at the edge at
which the core takes its answer, so at least 16 edges follow it. Once the
handshake has ended the clock gives at most 17 more edges and stops. The RTL
gives 17 edges after the core reset, 17 after each write and 20 after each
read.

Each BIST port's monitor now also watches ``BIST_EN``, which may be high only
while the memory BIST runs. It counts in every window in which no macro may
be accessed, and a new window covers the core reset that ``resets`` applies
in the middle of a memory BIST run, from the assertion of ``rst_n`` to just
before its release. The interface specification has ``rst_n`` clear every
slice register asynchronously, so a collar's ``bist_mode`` falls with the
reset. Mutant 27 keeps it high until the next slice edge, which the monitor's
sample at the following falling core edge sees.

Mutant 4 survives. It passes a register request to slice 2 while that
slice's clock enable is still low. The enable is set at the same edge, so the
request still meets the first gated edge and the access completes one cycle
sooner. The interface specification (Where requests meet) says only that the
clock controller starts the slice clock and that the access completes, and
gives no latency. The hold after the access is the same, so nothing that is
specified tells this mutant from the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - 4
     - ``slice_clock_on[2]`` stuck at 1 where a slice request waits for it
     - survived
     - survived
   * - 17
     - bit 2 of the next value of ``gen_slice[3].hold`` stuck at 0
     - survived
     - caught by ``access``, with 9 edges on slice 3 after the core reset,
       9 after the write and 12 after the read
   * - 27
     - ``u_slice3.u_delay_ram1.bist_mode`` never reset
     - survived
     - caught by ``resets``, with ``BIST_EN`` high at that macro's port A in
       the core reset

Each new check failed on a broken copy of the RTL or of the models, built
and run outside sign-off and never committed.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - Failures
   * - ``HOLD_CYCLES`` of 12
     - ``access``
     - 13 edges after the core reset on every slice, 13 after each write and
       16 after each read
   * - ``hold`` never counted down
     - ``access``
     - 101 edges after the core reset, a running clock before each access and
       100 edges after each handshake
   * - ``bist_mode`` of every delay line without reset
     - ``resets``
     - ``BIST_EN`` high at 16 ports in the core reset during the memory BIST
   * - slice clock monitor's enable tied low
     - ``access``
     - no coefficient macro access seen on any slice
   * - a second slice clock monitor in the trace macro
     - ``access``
     - each slice watched by 2 monitors

The bench still has nine runs, and ``access`` now ends at 294 us instead of
283 us. The commands and their outcome lines were::

    signoff run signoff/aclr_engine.toml --only bench -j 3 --out build/signoff/bench_top
    PASS  bench        14 of 14 items passed, 30 s

    signoff run signoff/aclr_slice.toml --only bench -j 3 --out build/signoff/bench_slice
    PASS  bench        12 of 12 items passed, 30 s

    signoff run signoff/aclr_engine.toml --only mutants -j 3 --out build/signoff/mutants_top
    PASS  mutants      2 of 2 items passed, 456 s

The mutant items read 96.667% (29 of 30 caught) for all mutants and 100%
(20 of 20 caught, 1 other proved equivalent) for the control draw.
